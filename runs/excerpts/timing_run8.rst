.. Written by scripts/timing_excerpt.py from build/signoff/mmse/timing

The stage count is the number of cells on the data path, the launching register included.

Worst setup paths, func mode at SS
----------------------------------

====  ===============  ==========================================  ==========  ======
rank  startpoint       endpoint                                    slack (ns)  stages
====  ===============  ==========================================  ==========  ======
1     ``in_data[10]``  ``u_in_link.buffer_data[10]$_SDFFE_PP0P_``  0.0129      13
2     ``in_data[59]``  ``u_in_link.buffer_data[59]$_SDFFE_PP0P_``  0.0135      11
3     ``in_data[63]``  ``u_in_link.buffer_data[63]$_SDFFE_PP0P_``  0.0136      11
4     ``in_data[71]``  ``u_in_link.buffer_data[71]$_SDFFE_PP0P_``  0.0151      13
5     ``in_data[5]``   ``u_in_link.buffer_data[5]$_SDFFE_PP0P_``   0.0152      13
====  ===============  ==========================================  ==========  ======

The report holds the 5 worst paths of each path group, and from these only the 5 worst of the block are certain.

Worst hold paths, func mode at FF
---------------------------------

====  ============================================  ===============================================  ==========  ======
rank  startpoint                                    endpoint                                         slack (ns)  stages
====  ============================================  ===============================================  ==========  ======
1     ``gen_lane[0].u_lane.rr_6[6]$_DFF_P_``        ``gen_lane[0].u_lane.ii_6[4]$_DFF_P_``           0.0101      1
2     ``u_sequencer.load_data[41]$_DFF_P_``         ``u_sequencer.load_data[4]$_DFF_P_``             0.0104      1
3     ``gen_lane[2].u_lane.operand_4[17]$_DFF_P_``  ``gen_lane[2].u_lane.ri_piece_5[1][1]$_DFF_P_``  0.0105      1
4     ``gen_lane[7].u_lane.ii_6[2]$_DFF_P_``        ``gen_lane[7].u_lane.ii_6[3]$_DFF_P_``           0.0108      1
5     ``gen_lane[1].u_lane.operand_4[2]$_DFF_P_``   ``gen_lane[1].u_lane.operand_4[0]$_DFF_P_``      0.0108      1
====  ============================================  ===============================================  ==========  ======

The report holds the 5 worst paths of each path group, and from these only the 5 worst of the block are certain.

Worst setup paths, shift mode at SS
-----------------------------------

====  ================  ==================  ==========  ======
rank  startpoint        endpoint            slack (ns)  stages
====  ================  ==================  ==========  ======
1     ``apb_paddr[9]``  ``apb_prdata[18]``  1.4354      10
2     ``apb_paddr[9]``  ``apb_prdata[26]``  1.4376      10
3     ``apb_paddr[9]``  ``apb_prdata[24]``  1.4381      10
4     ``apb_paddr[9]``  ``apb_prdata[30]``  1.4382      10
5     ``apb_paddr[9]``  ``apb_prdata[12]``  1.4397      10
====  ================  ==================  ==========  ======

The report holds the 5 worst paths of each path group, and from these only the 5 worst of the block are certain.

Worst hold paths, shift mode at FF
----------------------------------

====  ============================================  ===============================================  ==========  ======
rank  startpoint                                    endpoint                                         slack (ns)  stages
====  ============================================  ===============================================  ==========  ======
1     ``gen_lane[0].u_lane.rr_6[6]$_DFF_P_``        ``gen_lane[0].u_lane.ii_6[4]$_DFF_P_``           0.0101      1
2     ``u_sequencer.load_data[41]$_DFF_P_``         ``u_sequencer.load_data[4]$_DFF_P_``             0.0104      1
3     ``gen_lane[2].u_lane.operand_4[17]$_DFF_P_``  ``gen_lane[2].u_lane.ri_piece_5[1][1]$_DFF_P_``  0.0105      1
4     ``gen_lane[7].u_lane.ii_6[2]$_DFF_P_``        ``gen_lane[7].u_lane.ii_6[3]$_DFF_P_``           0.0108      1
5     ``gen_lane[1].u_lane.operand_4[2]$_DFF_P_``   ``gen_lane[1].u_lane.operand_4[0]$_DFF_P_``      0.0108      1
====  ============================================  ===============================================  ==========  ======

The report holds the 5 worst paths of each path group, and from these only the 5 worst of the block are certain.
