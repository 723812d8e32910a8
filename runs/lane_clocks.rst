Lane capture timing at SS
-------------------------

Written by checks/clock_tree.tcl from run 3, with parasitics extracted (6_final.spef).
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 10989 clock pins in 276.7 ps to 338.6 ps, a skew of 61.9 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             59.3      45.2    -14.1
lclk_i lane_i_data[10]             59.2      45.3    -14.0
lclk_i lane_i_data[9]              59.1      45.4    -13.7
lclk_i lane_i_data[8]              59.0      45.3    -13.7
lclk_i lane_i_data[7]              58.8      45.4    -13.4
lclk_i lane_i_data[6]              58.7      45.3    -13.3
lclk_i lane_i_data[5]              58.6      45.3    -13.4
lclk_i lane_i_data[4]              58.7      45.4    -13.3
lclk_i lane_i_data[3]              58.9      45.3    -13.6
lclk_i lane_i_data[2]              58.9      45.4    -13.6
lclk_i lane_i_data[1]              59.0      45.5    -13.5
lclk_i lane_i_data[0]              59.0      45.3    -13.7
lclk_i lane_i_valid                59.3      45.5    -13.8
lclk_q lane_q_data[11]             59.9      45.4    -14.5
lclk_q lane_q_data[10]             59.8      45.3    -14.5
lclk_q lane_q_data[9]              59.8      45.3    -14.5
lclk_q lane_q_data[8]              59.6      45.3    -14.3
lclk_q lane_q_data[7]              59.6      45.4    -14.2
lclk_q lane_q_data[6]              59.4      45.4    -14.0
lclk_q lane_q_data[5]              59.3      45.5    -13.8
lclk_q lane_q_data[4]              59.4      45.3    -14.1
lclk_q lane_q_data[3]              59.5      45.4    -14.1
lclk_q lane_q_data[2]              59.6      45.4    -14.2
lclk_q lane_q_data[1]              59.6      45.3    -14.3
lclk_q lane_q_data[0]              59.7      45.4    -14.3
lclk_q lane_q_valid                59.9      45.4    -14.5
====== ====================== ========= ========= ========

lclk_i: insertion 59.3 ps, spread 0.7 ps, worst mismatch -14.1 ps
lclk_q: insertion 59.9 ps, spread 0.6 ps, worst mismatch -14.5 ps
Lane capture timing at FF
-------------------------

Written by checks/clock_tree.tcl from run 3, with parasitics extracted (6_final.spef).
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 10989 clock pins in 196.0 ps to 249.1 ps, a skew of 53.1 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             34.3      23.0    -11.3
lclk_i lane_i_data[10]             34.3      23.0    -11.3
lclk_i lane_i_data[9]              34.1      23.1    -11.0
lclk_i lane_i_data[8]              34.0      23.1    -10.9
lclk_i lane_i_data[7]              33.8      23.1    -10.7
lclk_i lane_i_data[6]              33.6      23.1    -10.6
lclk_i lane_i_data[5]              33.6      23.0    -10.6
lclk_i lane_i_data[4]              33.7      23.1    -10.6
lclk_i lane_i_data[3]              33.9      23.0    -10.8
lclk_i lane_i_data[2]              33.9      23.1    -10.8
lclk_i lane_i_data[1]              34.0      23.2    -10.8
lclk_i lane_i_data[0]              34.0      23.0    -11.0
lclk_i lane_i_valid                34.3      23.2    -11.2
lclk_q lane_q_data[11]             34.4      23.1    -11.4
lclk_q lane_q_data[10]             34.4      23.0    -11.3
lclk_q lane_q_data[9]              34.3      23.0    -11.3
lclk_q lane_q_data[8]              34.2      23.0    -11.2
lclk_q lane_q_data[7]              34.1      23.1    -11.0
lclk_q lane_q_data[6]              33.9      23.1    -10.8
lclk_q lane_q_data[5]              33.8      23.1    -10.7
lclk_q lane_q_data[4]              33.9      23.0    -10.9
lclk_q lane_q_data[3]              34.0      23.1    -10.9
lclk_q lane_q_data[2]              34.1      23.1    -11.0
lclk_q lane_q_data[1]              34.2      23.1    -11.1
lclk_q lane_q_data[0]              34.2      23.1    -11.1
lclk_q lane_q_valid                34.5      23.1    -11.4
====== ====================== ========= ========= ========

lclk_i: insertion 34.3 ps, spread 0.7 ps, worst mismatch -11.3 ps
lclk_q: insertion 34.5 ps, spread 0.7 ps, worst mismatch -11.4 ps
