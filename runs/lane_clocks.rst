Lane capture timing at SS
-------------------------

Written by checks/clock_tree.tcl from 6_final.odb, with parasitics extracted (6_final.spef).
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 11172 clock pins in 267.5 ps to 311.9 ps, a skew of 44.5 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             83.8      65.9    -17.9
lclk_i lane_i_data[10]             83.8      65.9    -17.9
lclk_i lane_i_data[9]              83.7      65.8    -17.9
lclk_i lane_i_data[8]              83.6      66.0    -17.6
lclk_i lane_i_data[7]              83.4      66.1    -17.3
lclk_i lane_i_data[6]              83.3      66.3    -17.0
lclk_i lane_i_data[5]              83.5      66.3    -17.2
lclk_i lane_i_data[4]              83.6      66.1    -17.5
lclk_i lane_i_data[3]              83.7      65.9    -17.8
lclk_i lane_i_data[2]              83.8      66.0    -17.8
lclk_i lane_i_data[1]              83.9      65.9    -18.1
lclk_i lane_i_data[0]              84.0      66.0    -18.0
lclk_i lane_i_valid                83.8      66.1    -17.7
lclk_q lane_q_data[11]             83.1      65.8    -17.2
lclk_q lane_q_data[10]             83.0      65.9    -17.1
lclk_q lane_q_data[9]              82.9      65.9    -17.0
lclk_q lane_q_data[8]              82.8      66.0    -16.8
lclk_q lane_q_data[7]              82.7      66.1    -16.5
lclk_q lane_q_data[6]              82.5      66.1    -16.4
lclk_q lane_q_data[5]              82.6      66.4    -16.3
lclk_q lane_q_data[4]              82.8      66.1    -16.7
lclk_q lane_q_data[3]              82.9      66.0    -16.9
lclk_q lane_q_data[2]              82.9      66.1    -16.9
lclk_q lane_q_data[1]              83.0      66.1    -16.9
lclk_q lane_q_data[0]              83.1      65.8    -17.2
lclk_q lane_q_valid                83.1      66.2    -16.9
====== ====================== ========= ========= ========

lclk_i: insertion 84.0 ps, spread 0.7 ps, worst mismatch -18.1 ps
lclk_q: insertion 83.1 ps, spread 0.6 ps, worst mismatch -17.2 ps
Lane capture timing at FF
-------------------------

Written by checks/clock_tree.tcl from 6_final.odb, with parasitics extracted (6_final.spef).
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 11172 clock pins in 184.4 ps to 227.8 ps, a skew of 43.4 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             50.5      33.5    -16.9
lclk_i lane_i_data[10]             50.4      33.5    -16.9
lclk_i lane_i_data[9]              50.4      33.5    -16.9
lclk_i lane_i_data[8]              50.2      33.6    -16.6
lclk_i lane_i_data[7]              50.0      33.6    -16.4
lclk_i lane_i_data[6]              49.9      33.7    -16.1
lclk_i lane_i_data[5]              50.1      33.7    -16.3
lclk_i lane_i_data[4]              50.2      33.6    -16.6
lclk_i lane_i_data[3]              50.3      33.5    -16.8
lclk_i lane_i_data[2]              50.4      33.6    -16.8
lclk_i lane_i_data[1]              50.6      33.5    -17.1
lclk_i lane_i_data[0]              50.6      33.6    -17.0
lclk_i lane_i_valid                50.5      33.6    -16.9
lclk_q lane_q_data[11]             50.4      33.5    -16.9
lclk_q lane_q_data[10]             50.3      33.5    -16.8
lclk_q lane_q_data[9]              50.2      33.5    -16.7
lclk_q lane_q_data[8]              50.1      33.6    -16.5
lclk_q lane_q_data[7]              50.0      33.6    -16.3
lclk_q lane_q_data[6]              49.8      33.6    -16.2
lclk_q lane_q_data[5]              50.0      33.8    -16.2
lclk_q lane_q_data[4]              50.1      33.6    -16.4
lclk_q lane_q_data[3]              50.2      33.6    -16.7
lclk_q lane_q_data[2]              50.3      33.6    -16.7
lclk_q lane_q_data[1]              50.4      33.6    -16.7
lclk_q lane_q_data[0]              50.4      33.5    -16.9
lclk_q lane_q_valid                50.5      33.7    -16.8
====== ====================== ========= ========= ========

lclk_i: insertion 50.6 ps, spread 0.8 ps, worst mismatch -17.1 ps
lclk_q: insertion 50.5 ps, spread 0.7 ps, worst mismatch -16.9 ps
