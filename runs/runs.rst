Runs
====

Each row is one run that decided something. Timing is at the slow corner at
909 ps with ideal clocks unless the stage says otherwise. Overflow and DRC
count are empty where the run stopped before global or detailed routing.

===================  =====  ==========  ==========  =========  ========  =====  ==========  =================
run                  level  stage       WNS (ps)    TNS (ps)   hold      ovfl.  DRC         area (um2)
===================  =====  ==========  ==========  =========  ========  =====  ==========  =================
unit trial, exp      unit   placed      +73         0          +16..34                      see unit_trial
unit trial, lanes    unit   placed      +53         0          +16..34                      see unit_trial
unit trial, accum    unit   placed      +62         0          +16..34                      see unit_trial
unit trial, round    unit   placed      +54         0          +16..34                      see unit_trial
first synthesis      tile   synthesis   -30 (est.)                                          9,884
first synthesis      top    synthesis   +2 (est.)                                           2,491 (no tiles)
placement, b41a1f9   tile   placed      -42.66      -3,803.8   +18.9                        8,565 cells
placement, first     top    placed      -69.64      -1,147.0                                
placement, b41a1f9   top    placed      -18.73      -25.5      +30.4                        
===================  =====  ==========  ==========  =========  ========  =====  ==========  =================

The records beside this table are *Unit trial: exponent, lane multiplier,
accumulator and rounding*, *First synthesis of the tile and the top* and
*Trial placement of the tile and the top*.
