Stage report of run r15
=======================

``scripts/stage_report.tcl`` on run r15's final database, run by
``make signoff`` from run r15's checkout (a clean clone of commit
f935a87, whose stage inputs are release 1.0.1's). The routed wires are
extracted as sign-off extracts them, with the capacitance scaled by 1.12
for the slow corner, and the func constraints are read with the clock tree
built. Its worst stage, ``rd`` at +0.129 ns, agrees with the sign-off
command's setup figure for the same database (+0.128734 ns). Run r16 gave
the same database and the same report. The report as written, with the
database path shortened::

    Chebba-PID stage report, slow corner, parasitics extracted from the routed wires, capacitance x1.12
    database build/flow/6_final.odb

    stage    endpoints   wns (ns)    tns (ns)  worst path
    in             321      0.382       0.000  trk_in_sop -> u_ingress.in_open_tag_q[8]_reg/D
    wr            1249      0.738       0.000  u_config.cfg_write_prob_q_reg_clone1/Q -> u_buffer.u_bank0_high.u_macro/A_REN
    rd             580      0.129       0.000  u_buffer.u_bank0_high.u_macro/A_DOUT[61] -> u_buffer.rd_layer_q[1]_reg_clone13/D
    gs             263      1.020       0.000  u_buffer.rd_layer_q[1]_reg_clone11/Q -> u_gain_array.gs_gain_q[46]_reg/D
    m1             369      2.734       0.000  u_gain_array.gs_charge_q[87]_reg/Q -> u_gain_array.m1_sum_q[170]_reg/D
    m2             156      1.725       0.000  u_gain_array.m1_sum_q[87]_reg/Q -> u_gain_array.m2_product_q[54]_reg/D
    ac1            142      0.407       0.000  u_gain_array.m2_part_q_reg_clone2/Q -> u_accumulator.ac1_sum_q[37]_reg/D
    ac2             48      1.785       0.000  u_accumulator.ac2_window_q[4]_reg/Q -> u_accumulator.ac2_window_q[15]_reg/D
    cl1            367      0.639       0.000  u_gain_array.m2_product_q[78]_reg/Q -> u_cluster.cl1_sum_q[115]_reg_clone1/D
    cl2             39      0.273       0.000  u_cluster.cl1_sum_q[54]_reg/Q -> u_cluster.cl2_pos_q[2]_reg/D
    cl3             35      2.743       0.000  u_cluster.cl3_max_q[7]_reg/Q -> u_cluster.cl3_pos_q[0]_reg/D
    th1             49      0.529       0.000  u_accumulator.ac2_window_q[32]_reg/Q -> u_cluster.th1_lcode_q[0]_reg/D
    th2             24      1.031       0.000  u_cluster.th1_sum_q[2]_reg/Q -> u_cluster.th2_address_q[1]_reg/D
    la              43      4.808       0.000  u_config.cfg_table_data_q[8]_reg/Q -> u_lookup.u_llr_table.u_macro/A_DIN[8]
    lk              35      2.136       0.000  u_lookup.u_llr_table.u_macro/A_DOUT[12] -> u_lookup.lk_ratio_q[12]_reg/D
    cb              78      1.624       0.000  u_lookup.lk_first_q_reg_clone2/Q -> u_combiner.u_prob_table.u_macro/A_ADDR[0]
    pr              34      1.335       0.000  u_combiner.u_prob_table.u_macro/A_DOUT[9] -> u_combiner.pr_probability_q[9]_reg/D
    rs              33      3.664       0.000  u_config.cfg_trigger_q[1]_reg/Q -> u_combiner.rs_data_q[6]_reg/D
    cfg           1713      1.755       0.000  u_buffer.rd_word_q[127]_reg/Q -> u_config.cfg_table_data_q[15]_reg/D
    evt1           144      2.460       0.000  evt_in[74] -> evt1_data_q[74]_reg/D
    evt2           144      5.181       0.000  evt1_data_q[129]_reg/Q -> evt2_data_q[129]_reg/D
    sync             1      6.594       0.000  u_reset_sync.sync_meta_q_reg/Q -> u_reset_sync.sync_out_q_reg/D
    outputs        178      2.767       0.000  u_combiner.rs_data_q[6]_reg/Q -> res_data[6]
    gates          341      0.707       0.000  u_config.cfg_write_prob_q_reg_clone1/Q -> u_buffer.u_stage_gate.u_cell_clone10/GATE
    other            0          -           -  -

    5506 scan data and enable pins and 18 path-delay endpoints left out
    PASS: every planned stage has endpoints
