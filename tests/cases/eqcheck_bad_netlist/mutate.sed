# The first two-input AND of the netlist becomes an OR.
0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /
