Lane capture timing at SS
-------------------------

Written by checks/clock_tree.tcl from run 19, with parasitics extracted (6_final.spef).
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 11090 clock pins in 285.6 ps to 335.9 ps, a skew of 50.3 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             83.8      66.1    -17.7
lclk_i lane_i_data[10]             83.8      65.8    -18.0
lclk_i lane_i_data[9]              83.6      65.9    -17.7
lclk_i lane_i_data[8]              83.5      65.8    -17.6
lclk_i lane_i_data[7]              83.2      66.0    -17.1
lclk_i lane_i_data[6]              82.8      66.1    -16.7
lclk_i lane_i_data[5]              82.9      66.0    -16.9
lclk_i lane_i_data[4]              83.0      66.0    -17.0
lclk_i lane_i_data[3]              83.1      66.4    -16.7
lclk_i lane_i_data[2]              83.2      66.1    -17.1
lclk_i lane_i_data[1]              83.3      66.4    -16.9
lclk_i lane_i_data[0]              83.3      66.6    -16.7
lclk_i lane_i_valid                83.8      65.7    -18.2
lclk_q lane_q_data[11]             83.5      65.8    -17.7
lclk_q lane_q_data[10]             83.5      66.2    -17.3
lclk_q lane_q_data[9]              83.3      66.0    -17.3
lclk_q lane_q_data[8]              83.2      66.0    -17.2
lclk_q lane_q_data[7]              83.1      66.2    -16.9
lclk_q lane_q_data[6]              83.0      66.1    -16.9
lclk_q lane_q_data[5]              83.1      66.0    -17.1
lclk_q lane_q_data[4]              83.3      66.1    -17.2
lclk_q lane_q_data[3]              83.4      66.1    -17.3
lclk_q lane_q_data[2]              83.4      65.9    -17.5
lclk_q lane_q_data[1]              83.5      66.0    -17.5
lclk_q lane_q_data[0]              83.5      66.1    -17.4
lclk_q lane_q_valid                83.6      66.0    -17.6
====== ====================== ========= ========= ========

lclk_i: insertion 83.8 ps, spread 1.0 ps, worst mismatch -18.2 ps
lclk_q: insertion 83.6 ps, spread 0.6 ps, worst mismatch -17.7 ps
Lane capture timing at FF
-------------------------

Written by checks/clock_tree.tcl from run 19, with parasitics extracted (6_final.spef).
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 11090 clock pins in 197.7 ps to 243.9 ps, a skew of 46.2 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             51.0      33.6    -17.4
lclk_i lane_i_data[10]             51.0      33.5    -17.5
lclk_i lane_i_data[9]              50.8      33.5    -17.2
lclk_i lane_i_data[8]              50.7      33.5    -17.1
lclk_i lane_i_data[7]              50.3      33.6    -16.7
lclk_i lane_i_data[6]              49.9      33.6    -16.3
lclk_i lane_i_data[5]              50.0      33.5    -16.5
lclk_i lane_i_data[4]              50.2      33.6    -16.5
lclk_i lane_i_data[3]              50.3      33.8    -16.5
lclk_i lane_i_data[2]              50.4      33.7    -16.7
lclk_i lane_i_data[1]              50.4      33.8    -16.6
lclk_i lane_i_data[0]              50.4      33.9    -16.6
lclk_i lane_i_valid                51.1      33.4    -17.6
lclk_q lane_q_data[11]             50.9      33.5    -17.4
lclk_q lane_q_data[10]             50.8      33.7    -17.1
lclk_q lane_q_data[9]              50.6      33.6    -17.0
lclk_q lane_q_data[8]              50.5      33.6    -17.0
lclk_q lane_q_data[7]              50.4      33.7    -16.7
lclk_q lane_q_data[6]              50.2      33.6    -16.6
lclk_q lane_q_data[5]              50.4      33.6    -16.8
lclk_q lane_q_data[4]              50.6      33.6    -17.0
lclk_q lane_q_data[3]              50.7      33.6    -17.1
lclk_q lane_q_data[2]              50.8      33.5    -17.2
lclk_q lane_q_data[1]              50.8      33.6    -17.3
lclk_q lane_q_data[0]              50.8      33.6    -17.2
lclk_q lane_q_valid                50.9      33.6    -17.3
====== ====================== ========= ========= ========

lclk_i: insertion 51.1 ps, spread 1.2 ps, worst mismatch -17.6 ps
lclk_q: insertion 50.9 ps, spread 0.7 ps, worst mismatch -17.4 ps
