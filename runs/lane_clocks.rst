Lane capture timing at SS
-------------------------

Written by checks/clock_tree.tcl from 6_final.odb, with parasitics extracted (6_final.spef).
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 11090 clock pins in 285.2 ps to 334.6 ps, a skew of 49.4 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             85.3      65.8    -19.5
lclk_i lane_i_data[10]             85.2      65.6    -19.7
lclk_i lane_i_data[9]              85.1      66.1    -19.0
lclk_i lane_i_data[8]              84.9      66.3    -18.6
lclk_i lane_i_data[7]              84.7      65.9    -18.7
lclk_i lane_i_data[6]              84.5      65.9    -18.6
lclk_i lane_i_data[5]              84.5      65.9    -18.7
lclk_i lane_i_data[4]              84.7      66.4    -18.3
lclk_i lane_i_data[3]              84.8      66.1    -18.8
lclk_i lane_i_data[2]              84.9      66.1    -18.8
lclk_i lane_i_data[1]              85.0      66.3    -18.6
lclk_i lane_i_data[0]              85.0      66.2    -18.8
lclk_i lane_i_valid                85.3      66.1    -19.2
lclk_q lane_q_data[11]             83.3      65.8    -17.5
lclk_q lane_q_data[10]             83.3      66.0    -17.2
lclk_q lane_q_data[9]              83.2      66.1    -17.1
lclk_q lane_q_data[8]              83.1      66.1    -17.0
lclk_q lane_q_data[7]              82.9      66.1    -16.8
lclk_q lane_q_data[6]              82.8      66.0    -16.8
lclk_q lane_q_data[5]              82.9      66.0    -16.9
lclk_q lane_q_data[4]              83.0      66.1    -16.9
lclk_q lane_q_data[3]              83.1      66.3    -16.8
lclk_q lane_q_data[2]              83.2      66.1    -17.1
lclk_q lane_q_data[1]              83.3      66.1    -17.2
lclk_q lane_q_data[0]              83.3      66.1    -17.2
lclk_q lane_q_valid                83.3      66.3    -17.0
====== ====================== ========= ========= ========

lclk_i: insertion 85.3 ps, spread 0.8 ps, worst mismatch -19.7 ps
lclk_q: insertion 83.3 ps, spread 0.5 ps, worst mismatch -17.5 ps
Lane capture timing at FF
-------------------------

Written by checks/clock_tree.tcl from 6_final.odb, with parasitics extracted (6_final.spef).
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 11090 clock pins in 194.6 ps to 244.2 ps, a skew of 49.7 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             52.3      33.5    -18.8
lclk_i lane_i_data[10]             52.2      33.4    -18.9
lclk_i lane_i_data[9]              52.1      33.7    -18.4
lclk_i lane_i_data[8]              51.9      33.8    -18.2
lclk_i lane_i_data[7]              51.6      33.5    -18.1
lclk_i lane_i_data[6]              51.4      33.5    -17.9
lclk_i lane_i_data[5]              51.5      33.5    -18.0
lclk_i lane_i_data[4]              51.6      33.8    -17.9
lclk_i lane_i_data[3]              51.8      33.6    -18.2
lclk_i lane_i_data[2]              51.9      33.6    -18.3
lclk_i lane_i_data[1]              52.0      33.8    -18.2
lclk_i lane_i_data[0]              52.0      33.7    -18.3
lclk_i lane_i_valid                52.3      33.7    -18.7
lclk_q lane_q_data[11]             50.7      33.5    -17.2
lclk_q lane_q_data[10]             50.7      33.6    -17.1
lclk_q lane_q_data[9]              50.5      33.7    -16.9
lclk_q lane_q_data[8]              50.4      33.6    -16.8
lclk_q lane_q_data[7]              50.3      33.6    -16.7
lclk_q lane_q_data[6]              50.1      33.6    -16.5
lclk_q lane_q_data[5]              50.3      33.6    -16.7
lclk_q lane_q_data[4]              50.4      33.6    -16.8
lclk_q lane_q_data[3]              50.5      33.8    -16.8
lclk_q lane_q_data[2]              50.6      33.6    -17.0
lclk_q lane_q_data[1]              50.7      33.6    -17.0
lclk_q lane_q_data[0]              50.7      33.6    -17.1
lclk_q lane_q_valid                50.7      33.7    -17.0
====== ====================== ========= ========= ========

lclk_i: insertion 52.3 ps, spread 0.9 ps, worst mismatch -18.9 ps
lclk_q: insertion 50.7 ps, spread 0.6 ps, worst mismatch -17.2 ps
