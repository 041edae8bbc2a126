"""Print the exp and reciprocal tables of the RTL from the reference model."""
import gat_arith as arith


def table(name, width, values, per_line=4):
    lines = [f"  localparam logic [{width - 1}:0] {name} [0:{len(values) - 1}] = '{{"]
    for start in range(0, len(values), per_line):
        chunk = ", ".join(f"{width}'d{value}" for value in values[start:start + per_line])
        comma = "," if start + per_line < len(values) else ""
        lines.append(f"    {chunk}{comma}")
    lines.append("  };")
    return "\n".join(lines)


if __name__ == "__main__":
    print(table("EXP_BASE", 25, arith.C0))
    print(table("EXP_STEP", 18, arith.C1))
    print(table("RECIP_BASE", 25, arith.R0))
    print(table("RECIP_STEP", 18, arith.R1))
