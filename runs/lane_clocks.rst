Lane capture timing at SS
-------------------------

Written by checks/clock_tree.tcl from 6_final.odb, with parasitics extracted (6_final.spef).
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 11200 clock pins in 270.6 ps to 321.0 ps, a skew of 50.4 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             83.8      66.2    -17.6
lclk_i lane_i_data[10]             83.8      65.8    -17.9
lclk_i lane_i_data[9]              83.6      65.9    -17.7
lclk_i lane_i_data[8]              83.4      66.0    -17.4
lclk_i lane_i_data[7]              83.2      65.9    -17.3
lclk_i lane_i_data[6]              83.0      66.0    -17.1
lclk_i lane_i_data[5]              83.2      66.0    -17.3
lclk_i lane_i_data[4]              83.4      66.1    -17.2
lclk_i lane_i_data[3]              83.4      66.4    -17.0
lclk_i lane_i_data[2]              83.5      66.0    -17.5
lclk_i lane_i_data[1]              83.6      66.1    -17.4
lclk_i lane_i_data[0]              83.6      66.0    -17.5
lclk_i lane_i_valid                83.8      66.2    -17.7
lclk_q lane_q_data[11]             83.7      65.8    -17.9
lclk_q lane_q_data[10]             83.6      66.1    -17.5
lclk_q lane_q_data[9]              83.5      65.9    -17.6
lclk_q lane_q_data[8]              83.4      66.0    -17.4
lclk_q lane_q_data[7]              83.3      66.1    -17.2
lclk_q lane_q_data[6]              83.2      66.0    -17.2
lclk_q lane_q_data[5]              83.3      66.0    -17.3
lclk_q lane_q_data[4]              83.5      66.1    -17.4
lclk_q lane_q_data[3]              83.6      66.3    -17.2
lclk_q lane_q_data[2]              83.7      66.1    -17.6
lclk_q lane_q_data[1]              83.8      66.1    -17.6
lclk_q lane_q_data[0]              83.8      65.7    -18.1
lclk_q lane_q_valid                83.7      66.3    -17.5
====== ====================== ========= ========= ========

lclk_i: insertion 83.8 ps, spread 0.8 ps, worst mismatch -17.9 ps
lclk_q: insertion 83.8 ps, spread 0.7 ps, worst mismatch -18.1 ps
Lane capture timing at FF
-------------------------

Written by checks/clock_tree.tcl from 6_final.odb, with parasitics extracted (6_final.spef).
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 11200 clock pins in 185.8 ps to 235.7 ps, a skew of 49.9 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             51.0      33.7    -17.3
lclk_i lane_i_data[10]             50.9      33.5    -17.4
lclk_i lane_i_data[9]              50.8      33.6    -17.2
lclk_i lane_i_data[8]              50.5      33.6    -16.9
lclk_i lane_i_data[7]              50.3      33.5    -16.8
lclk_i lane_i_data[6]              50.1      33.5    -16.6
lclk_i lane_i_data[5]              50.3      33.6    -16.8
lclk_i lane_i_data[4]              50.5      33.7    -16.8
lclk_i lane_i_data[3]              50.6      33.8    -16.7
lclk_i lane_i_data[2]              50.6      33.6    -17.1
lclk_i lane_i_data[1]              50.7      33.6    -17.1
lclk_i lane_i_data[0]              50.7      33.6    -17.1
lclk_i lane_i_valid                51.0      33.7    -17.3
lclk_q lane_q_data[11]             50.8      33.5    -17.3
lclk_q lane_q_data[10]             50.7      33.7    -17.1
lclk_q lane_q_data[9]              50.6      33.5    -17.1
lclk_q lane_q_data[8]              50.5      33.6    -16.9
lclk_q lane_q_data[7]              50.4      33.6    -16.7
lclk_q lane_q_data[6]              50.2      33.6    -16.6
lclk_q lane_q_data[5]              50.4      33.6    -16.8
lclk_q lane_q_data[4]              50.5      33.6    -16.9
lclk_q lane_q_data[3]              50.7      33.8    -16.9
lclk_q lane_q_data[2]              50.8      33.6    -17.2
lclk_q lane_q_data[1]              50.9      33.7    -17.3
lclk_q lane_q_data[0]              50.9      33.4    -17.5
lclk_q lane_q_valid                50.9      33.7    -17.1
====== ====================== ========= ========= ========

lclk_i: insertion 51.0 ps, spread 0.9 ps, worst mismatch -17.4 ps
lclk_q: insertion 50.9 ps, spread 0.7 ps, worst mismatch -17.5 ps
