# Straps of the top grid that signal pins must keep clear of, read by the
# grid and by the pin placement. Offsets are to the first centre.
set m5_strap {2.7 5.4 0.12 0.072}
set m6_strap {2.7 5.4 0.288 0.096}
set m7_strap {2.7 10.8 0.544 0.544}
# M8 and M9 at a 5.4 um pitch per rail (was 10.8): with bumps at 45 um the
# top's static drop read 3.14% on VDD against its 2.3% share; a trial with
# twice the metal on these layers read 1.99% and 1.66% at a 40 um pitch.
set m8_strap {5.4 5.4 1.6 1.1}
set m9_strap {5.4 5.4 1.6 1.1}
