// Release 1.3 register block mend as logic patched into release 1.2's routed top.
module gat_regs_reset_patch (
  // FABRIC SIDE
  input  logic sync_reset,             // fabric reset synchronizer output, inverted (its flop's QN)
  input  logic regs_reset,             // the register block's reset, its registered copy, inverted
  input  logic phase_valid_n,
  input  logic error_second_n,
  input  logic ready_regs,             // HREADYOUT as the rewired block gives it
  input  logic resp_regs,              // HRESP likewise
  input  logic error_first,            // error_second's D as the rewired block gives it
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic error_second_next,

  // CORE SIDE
  input  logic core_reset,             // the core side's reset, inverted
  input  logic fabric_seen,            // fabric reset as the core side sees it, active high
  input  logic tiles_ready,
  input  logic cfg_waiting_n,
  input  logic take_any,               // a configuration word to take, resets left out
  output logic take,                   // the same while neither reset is seen
  output logic hold,                   // its inverse
  output logic cfg_valid_next,
  output logic cfg_waiting_next
);

  // RESPONSE
  // The rewired block sees no settling cycle, so its wait is added here,
  // and the response is forced to a completed OKAY while the output is low.
  // An error's first cycle cut short that way is not followed by a second.
  logic phase_valid;
  logic error_second;

  assign phase_valid       = !phase_valid_n;
  assign error_second      = !error_second_n;
  assign hreadyout         = sync_reset || (ready_regs && !(phase_valid && regs_reset));
  assign hresp             = resp_regs && (error_second || !sync_reset);
  assign error_second_next = error_first && !hready;

  // KEPT CONFIGURATION WRITE
  logic pending;

  assign take             = !core_reset && !fabric_seen && take_any;
  assign hold             = !take;
  assign pending          = !cfg_waiting_n || take;
  assign cfg_valid_next   = !core_reset && tiles_ready && pending;
  assign cfg_waiting_next = !core_reset && !tiles_ready && pending;

endmodule
