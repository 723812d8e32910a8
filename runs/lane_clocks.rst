Lane capture timing at SS
-------------------------

Written by checks/clock_tree.tcl from 4_cts.odb, the first database with a built clock tree, with parasitics estimated from placement with the platform's wire RC.
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 10841 clock pins in 484.1 ps to 588.9 ps, a skew of 104.8 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             77.8      26.1    -51.7
lclk_i lane_i_data[10]             77.8      25.7    -52.1
lclk_i lane_i_data[9]              77.6      25.9    -51.7
lclk_i lane_i_data[8]              77.5      25.5    -52.0
lclk_i lane_i_data[7]              77.3      25.9    -51.4
lclk_i lane_i_data[6]              77.0      26.2    -50.8
lclk_i lane_i_data[5]              77.0      26.3    -50.7
lclk_i lane_i_data[4]              77.1      26.3    -50.8
lclk_i lane_i_data[3]              77.3      26.5    -50.8
lclk_i lane_i_data[2]              77.3      26.6    -50.8
lclk_i lane_i_data[1]              77.4      26.3    -51.1
lclk_i lane_i_data[0]              77.4      26.2    -51.3
lclk_i lane_i_valid                77.8      26.3    -51.6
lclk_q lane_q_data[11]             78.4      26.3    -52.2
lclk_q lane_q_data[10]             78.4      26.2    -52.2
lclk_q lane_q_data[9]              78.3      26.4    -51.8
lclk_q lane_q_data[8]              78.2      26.6    -51.5
lclk_q lane_q_data[7]              78.0      26.3    -51.7
lclk_q lane_q_data[6]              77.8      26.1    -51.8
lclk_q lane_q_data[5]              77.8      26.0    -51.8
lclk_q lane_q_data[4]              78.0      26.5    -51.4
lclk_q lane_q_data[3]              78.1      26.0    -52.0
lclk_q lane_q_data[2]              78.2      26.3    -51.9
lclk_q lane_q_data[1]              78.2      26.5    -51.7
lclk_q lane_q_data[0]              78.2      26.3    -51.9
lclk_q lane_q_valid                78.5      26.1    -52.4
====== ====================== ========= ========= ========

lclk_i: insertion 77.8 ps, spread 0.8 ps, worst mismatch -52.1 ps
lclk_q: insertion 78.5 ps, spread 0.7 ps, worst mismatch -52.4 ps
Lane capture timing at FF
-------------------------

Written by checks/clock_tree.tcl from 4_cts.odb, the first database with a built clock tree, with parasitics estimated from placement with the platform's wire RC.
Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints.
Mismatch is the data delay less the clock insertion at the same flop.
core_clk reaches its 10841 clock pins in 305.4 ps to 406.0 ps, a skew of 100.6 ps.

====== ====================== ========= ========= ========
Lane   Pin                        Clock      Data Mismatch
====== ====================== ========= ========= ========
lclk_i lane_i_data[11]             41.2      13.2    -28.0
lclk_i lane_i_data[10]             41.2      13.0    -28.2
lclk_i lane_i_data[9]              41.1      13.1    -28.0
lclk_i lane_i_data[8]              40.9      12.9    -28.0
lclk_i lane_i_data[7]              40.7      13.1    -27.6
lclk_i lane_i_data[6]              40.4      13.3    -27.1
lclk_i lane_i_data[5]              40.4      13.3    -27.1
lclk_i lane_i_data[4]              40.5      13.3    -27.2
lclk_i lane_i_data[3]              40.7      13.4    -27.3
lclk_i lane_i_data[2]              40.7      13.4    -27.3
lclk_i lane_i_data[1]              40.8      13.3    -27.5
lclk_i lane_i_data[0]              40.8      13.2    -27.6
lclk_i lane_i_valid                41.3      13.3    -28.0
lclk_q lane_q_data[11]             41.3      13.3    -28.0
lclk_q lane_q_data[10]             41.3      13.3    -28.0
lclk_q lane_q_data[9]              41.2      13.4    -27.8
lclk_q lane_q_data[8]              41.0      13.5    -27.6
lclk_q lane_q_data[7]              40.9      13.3    -27.6
lclk_q lane_q_data[6]              40.7      13.2    -27.5
lclk_q lane_q_data[5]              40.6      13.2    -27.5
lclk_q lane_q_data[4]              40.8      13.4    -27.4
lclk_q lane_q_data[3]              40.9      13.2    -27.7
lclk_q lane_q_data[2]              41.0      13.3    -27.7
lclk_q lane_q_data[1]              41.1      13.4    -27.6
lclk_q lane_q_data[0]              41.1      13.3    -27.8
lclk_q lane_q_valid                41.4      13.2    -28.2
====== ====================== ========= ========= ========

lclk_i: insertion 41.3 ps, spread 0.9 ps, worst mismatch -28.2 ps
lclk_q: insertion 41.4 ps, spread 0.7 ps, worst mismatch -28.2 ps
