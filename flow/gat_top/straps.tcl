# Straps of the top grid that signal pins must keep clear of, read by the
# grid and by the pin placement. Offsets are to the first centre.
set m5_strap {2.7 5.4 0.12 0.072}
set m6_strap {2.7 5.4 0.288 0.096}
set m7_strap {2.7 10.8 0.544 0.544}
set m8_strap {5.4 10.8 1.6 1.6}
set m9_strap {5.4 10.8 1.6 1.6}
