source($input, $top_cell)
report("Metal gaps below 18 nm", $report)
deep
threads(($threads || "4").to_i)

# GAPS UNDER 18 NM
# Every spacing rule of M1 to M3 asks for 18 nm or more, so a smaller gap
# fails one of them whatever the lengths of the two edges.
[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, layer|
  metal = input(layer, 0)
  metal.space(18.nm, euclidian).output("#{name}.gap", "#{name}: two shapes closer than 18 nm")
end
