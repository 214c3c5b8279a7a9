Stage report of run r30
=======================

This is the stage report of release 1.1. ``scripts/stage_report.tcl``
generated it on run r30's final database, in ``make signoff`` of run
r30's checkout (a clean clone of commit c35237f, release 1.1, built at 7
threads). The routed wires are extracted as sign-off extracts them, with
the capacitance scaled by 1.12 for the slow corner, and the func
constraints are read with the clock tree built. Its worst stage, ``rd``
at +0.188 ns, agrees with the sign-off command's setup figure for the same
database (+0.18757 ns). Run r31 gave the same database and the same
report. The report as written, with the database path shortened::

    Chebba-PID stage report, slow corner, parasitics extracted from the routed wires, capacitance x1.12
    database build/flow/6_final.odb

    stage    endpoints   wns (ns)    tns (ns)  worst path
    in             321      0.885       0.000  trk_in_valid -> u_ingress.in_open_layer_q[0]_reg/D
    wr            1249      0.539       0.000  u_buffer.rd_pointer_q[7]_reg/Q -> u_buffer.wr_stage_valid_q_reg_clone10/D
    rd             569      0.188       0.000  u_buffer.u_bank0_high.u_macro/A_DOUT[60] -> u_buffer.rd_layer_q[0]_reg_clone3/D
    gs             264      2.146       0.000  u_buffer.rd_layer_q[1]_reg_clone11_clone1/Q -> u_gain_array.gs_gain_q[53]_reg/D
    m1             369      2.178       0.000  u_gain_array.gs_charge_q[47]_reg/Q -> u_gain_array.m1_sum_q[90]_reg/D
    m2             156      1.812       0.000  u_gain_array.m1_sum_q[67]_reg/Q -> u_gain_array.m2_product_q[43]_reg/D
    ac1            142      0.539       0.000  u_gain_array.m2_part_q_reg_clone2/Q -> u_accumulator.ac1_sum_q[75]_reg/D
    ac2             48      1.546       0.000  u_accumulator.ac1_part_q_reg_clone2/Q -> u_accumulator.ac2_window_q[31]_reg/D
    cl1            367      0.681       0.000  u_gain_array.m2_product_q[68]_reg/Q -> u_cluster.cl1_sum_q[115]_reg_clone1/D
    cl2             39      0.398       0.000  u_cluster.cl1_sum_q[41]_reg/Q -> u_cluster.cl2_pos_q[1]_reg/D
    cl3             35      1.526       0.000  u_cluster.cl3_max_q[1]_reg/Q -> u_cluster.cl3_max_q[1]_reg/D
    th1             49      0.286       0.000  u_accumulator.ac2_window_q[37]_reg/Q -> u_cluster.th1_lcode_q[0]_reg/D
    th2             24      1.508       0.000  u_cluster.th1_sum_q[1]_reg/Q -> u_cluster.th2_address_q[0]_reg/D
    la              43      4.900       0.000  u_config.cfg_write_llr_q_reg_clone1/Q -> u_lookup.u_llr_table.u_macro/A_MEN
    lk              34      1.759       0.000  u_lookup.u_llr_table.u_macro/A_DOUT[6] -> u_lookup.lk_ratio_q[6]_reg/D
    cb              78      1.258       0.000  u_lookup.lk_first_q_reg/Q -> u_combiner.u_prob_table.u_macro/A_ADDR[0]
    pr              32      1.053       0.000  u_combiner.u_prob_table.u_macro/A_DOUT[10] -> u_combiner.pr_probability_q[10]_reg/D
    rs              33      4.045       0.000  u_config.cfg_trigger_q[2]_reg/Q -> u_combiner.rs_data_q[6]_reg/D
    cfg           1710      1.620       0.000  u_buffer.rd_cfg_valid_q_reg/Q -> u_config.cfg_table_data_q[1]_reg/D
    evt1           144      2.496       0.000  evt_in[143] -> evt1_data_q[143]_reg/D
    evt2           144      4.717       0.000  evt1_data_q[59]_reg/Q -> evt2_data_q[59]_reg/D
    sync             1      6.593       0.000  u_reset_sync.sync_meta_q_reg/Q -> u_reset_sync.sync_out_q_reg/D
    outputs        178      2.706       0.000  u_combiner.rs_data_q[2]_reg/Q -> res_data[2]
    gates          597      0.959       0.000  u_buffer.rd_pointer_q[7]_reg/Q -> u_buffer.u_stage_gate.u_cell_clone1/GATE
    other            0          -           -  -

    5490 scan data and enable pins and 18 path-delay endpoints left out
    PASS: every planned stage has endpoints
