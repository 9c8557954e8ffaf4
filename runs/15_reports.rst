==================================================
Run 15 Reports: Timing, Trunk and Clock Crossings
==================================================

1 Source
========

The excerpts below are taken from the reports of run 15's final database
(``9_final.odb``, built by ``make signoff`` on a clean checkout of
commit ce76217, release 1.0). The timing, crossing and trunk reports were
made by ``make signoff``'s steps ``timing-report``, ``crossing-report``
and ``trunk-report`` with the scripts of that commit, on the sign-off
command's own extraction of each corner. The run itself is recorded in
the run 15 release record.

2 Timing Report
===============

Every mode and corner was timed with 5% OCV early and late on cells and
nets, 7% aging on late cell delays, a further 10% on the SRAMs, 0.38 ns of
setup and 0.05 ns of hold uncertainty and propagated clocks. The worst
setup and hold slack of each clock and the endpoint that sets it are listed
below. No endpoint fails in any mode at any corner, so every TNS is 0. In
``shift`` and ``capture`` every domain runs on ``scan_clk``; the
report's asynchronous and port groups, which are not listed here, set the
summary's worst setup of +18.993 ns at ss in those modes.

=======  ============  ==============  =====  ========  ========================================================
Mode     Corner        Clock           Check  Slack ns  Endpoint
=======  ============  ==============  =====  ========  ========================================================
func     ss_100C_1v60  ``core_clk``    setup  +0.119    ``u_trellis.u_acs.u_group.gen_slice[0].slice_q[19]_reg``
func     ss_100C_1v60  ``core_clk``    hold   +0.287    ``u_corr.group[0].lag[4].u_lag.acc_i[0]_reg``
func     ss_100C_1v60  ``axi_clk``     setup  +1.637    ``u_axi.u_regs.u_control.g_group[0].u_gate.u_cell``
func     ss_100C_1v60  ``axi_clk``     hold   +0.518    ``u_axi.u_w.g_group[0].bits[12]_reg``
func     ss_100C_1v60  ``sample_clk``  setup  +38.405   ``u_capture.u_in_gate_i.u_cell``
func     ss_100C_1v60  ``sample_clk``  hold   +0.476    ``u_capture.u_fifo.g_entry[6].entry_hi[10]_reg``
func     tt_025C_1v80  ``core_clk``    setup  +3.551    ``u_seq.u_arb.u_rd_bank.g_group[0].bits[9]_reg``
func     tt_025C_1v80  ``core_clk``    hold   +0.105    ``u_corr.group[0].lag[4].u_lag.acc_i[0]_reg``
func     tt_025C_1v80  ``axi_clk``     setup  +5.997    ``u_axi.ar_full_q_reg``
func     tt_025C_1v80  ``axi_clk``     hold   +0.227    ``u_axi.u_w.g_group[0].bits[12]_reg``
func     tt_025C_1v80  ``sample_clk``  setup  +39.992   ``u_capture.u_in_gate_i.u_cell``
func     tt_025C_1v80  ``sample_clk``  hold   +0.179    ``u_capture.u_fifo.g_entry[6].entry_hi[10]_reg``
func     ff_n40C_1v95  ``core_clk``    setup  +4.262    ``u_capture.g_local[3].local_lo[11]_reg``
func     ff_n40C_1v95  ``core_clk``    hold   +0.036    ``u_trellis.u_acs.u_branch.d[60]_reg``
func     ff_n40C_1v95  ``axi_clk``     setup  +6.453    ``u_axi.ar_full_q_reg``
func     ff_n40C_1v95  ``axi_clk``     hold   +0.125    ``u_axi.u_w.g_group[0].bits[12]_reg``
func     ff_n40C_1v95  ``sample_clk``  setup  +40.529   ``u_capture.u_in_gate_i.u_cell``
func     ff_n40C_1v95  ``sample_clk``  hold   +0.083    ``u_capture.u_fifo.g_entry[6].entry_hi[10]_reg``
shift    ss_100C_1v60  ``scan_clk``    setup  +20.108   ``u_fn.fn_ready_reg``
shift    ss_100C_1v60  ``scan_clk``    hold   +0.287    ``u_corr.group[0].lag[4].u_lag.acc_i[0]_reg``
shift    tt_025C_1v80  ``scan_clk``    setup  +22.141   ``u_seq.u_arb.u_rd_bank.g_group[0].bits[9]_reg``
shift    tt_025C_1v80  ``scan_clk``    hold   +0.105    ``u_corr.group[0].lag[4].u_lag.acc_i[0]_reg``
shift    ff_n40C_1v95  ``scan_clk``    setup  +22.852   ``u_capture.g_local[3].local_lo[11]_reg``
shift    ff_n40C_1v95  ``scan_clk``    hold   +0.036    ``u_trellis.u_acs.u_branch.d[60]_reg``
capture  ss_100C_1v60  ``scan_clk``    setup  +20.108   ``u_fn.fn_ready_reg``
capture  ss_100C_1v60  ``scan_clk``    hold   +0.287    ``u_corr.group[0].lag[4].u_lag.acc_i[0]_reg``
capture  tt_025C_1v80  ``scan_clk``    setup  +22.141   ``u_seq.u_arb.u_rd_bank.g_group[0].bits[9]_reg``
capture  tt_025C_1v80  ``scan_clk``    hold   +0.105    ``u_corr.group[0].lag[4].u_lag.acc_i[0]_reg``
capture  ff_n40C_1v95  ``scan_clk``    setup  +22.852   ``u_capture.g_local[3].local_lo[11]_reg``
capture  ff_n40C_1v95  ``scan_clk``    hold   +0.036    ``u_trellis.u_acs.u_branch.d[60]_reg``
=======  ============  ==============  =====  ========  ========================================================

3 Clock Crossings
=================

The worst slack between ``core_clk`` and ``axi_clk`` in ``func``, from
which the alignment budget of the two clock ports follows:

    Worst slack between core_clk and axi_clk in func, 9_final, ns
    ss_100C_1v60  core_clk -> axi_clk  setup    1.637  u_axi.u_regs.u_control.g_group[0].u_gate.u_cell/GATE
    ss_100C_1v60  core_clk -> axi_clk  hold     0.614  u_axi.u_regs.evt_seen_q[2]_reg/D
    ss_100C_1v60  axi_clk  -> core_clk setup    1.052  u_fb.u_stage4.g_slice[1].slice_q[7]_reg/D
    ss_100C_1v60  axi_clk  -> core_clk hold     0.871  u_seq.last_cmd_q[0]_reg/D
    tt_025C_1v80  core_clk -> axi_clk  setup    5.997  u_axi.ar_full_q_reg/SCD
    tt_025C_1v80  core_clk -> axi_clk  hold     0.272  u_axi.u_regs.evt_seen_q[2]_reg/D
    tt_025C_1v80  axi_clk  -> core_clk setup    6.735  u_fb.u_stage4.g_slice[1].slice_q[3]_reg/D
    tt_025C_1v80  axi_clk  -> core_clk hold     0.349  u_seq.frames_left_q[1]_reg/D
    ff_n40C_1v95  core_clk -> axi_clk  setup    6.453  u_axi.ar_full_q_reg/SCD
    ff_n40C_1v95  core_clk -> axi_clk  hold     0.146  u_axi.u_regs.evt_seen_q[2]_reg/D
    ff_n40C_1v95  axi_clk  -> core_clk setup    8.921  u_fb.u_stage4.g_slice[1].slice_q[3]_reg/D
    ff_n40C_1v95  axi_clk  -> core_clk hold     0.136  u_seq.corr_tsc_mode_reg/D
    axi_clk may lag clk at the ports by up to 0.146 ns and lead it by up to 0.136 ns

4 Trunk Report
==============

The report lists every wire of every trunk net with its layer, length and
width, and each trunk driver's load at ss. It failed on two single-width
met3 runs and on two drivers over 0.2 pF (run 15 record, sections 5 and
9.2):

    Trunk of 9_final, from the clk port to the first-level buffers
    
    net                        layer   length_um    width  default  placed
    clk                        6 wires of pin access, 3 vias
    clk_trunk_0_clk            met4        204.6    0.600    0.300  (1646.0 916.0) (1646.6 1120.6)
    clk_trunk_0_clk            met5         61.2    3.200    1.600  (1644.7 1118.7) (1705.9 1121.9)
    clk_trunk_0_clk            met4        204.6    0.600    0.300  (1491.5 712.0) (1492.1 916.6)
    clk_trunk_0_clk            met5        157.8    3.200    1.600  (1490.2 914.7) (1647.9 917.9)
    clk_trunk_0_clk            34 wires of pin access, 31 vias
    clk_root_u_axi_clk_mux_clk met5        436.5    3.200    1.600  (1493.9 479.5) (1930.4 482.7)
    clk_root_u_axi_clk_mux_clk met4         16.3    0.600    0.300  (1495.2 480.8) (1495.8 497.1)
    clk_root_u_axi_clk_mux_clk met4          1.5    0.600    0.300  (1495.2 496.5) (1496.7 497.1)
    clk_root_u_axi_clk_mux_clk met4        214.7    0.600    0.300  (1496.1 496.5) (1496.7 711.2)
    clk_root_u_axi_clk_mux_clk 9 wires of pin access, 11 vias
    clk_root_u_smp_clk_mux_clk met5        489.9    3.200    1.600  (990.6 1037.1) (1480.5 1040.3)
    clk_root_u_smp_clk_mux_clk met4        314.8    0.600    0.300  (1478.6 724.2) (1479.2 1039.0)
    clk_root_u_smp_clk_mux_clk 7 wires of pin access, 11 vias
    clk_root_axi_clk           met5        595.7    3.200    1.600  (1471.8 642.7) (2067.5 645.9)
    clk_root_axi_clk           met4         60.4    0.600    0.300  (1473.1 644.0) (1473.7 704.4)
    clk_root_axi_clk           met4         78.8    0.600    0.300  (2065.6 565.8) (2066.2 644.6)
    clk_root_axi_clk           28 wires of pin access, 30 vias
    clk_root_equalizer_clk     met5        675.7    3.200    1.600  (1469.0 737.9) (2144.7 741.1)
    clk_root_equalizer_clk     met4         28.5    0.600    0.300  (1470.3 711.3) (1470.9 739.8)
    clk_root_equalizer_clk     18 wires of pin access, 20 vias
    clk_root_hub_clk           met3          1.0    0.300    0.300  (1415.3 784.9) (1415.6 785.9)
    FAIL trunk net clk_root_hub_clk has a 1.0 um segment on met3
    FAIL trunk net clk_root_hub_clk is 0.300 um wide on met3, under twice the default
    clk_root_hub_clk           met3         35.3    0.300    0.300  (1415.3 784.9) (1450.5 785.2)
    FAIL trunk net clk_root_hub_clk has a 35.3 um segment on met3
    FAIL trunk net clk_root_hub_clk is 0.300 um wide on met3, under twice the default
    clk_root_hub_clk           met4         68.6    0.600    0.300  (1450.1 716.8) (1450.7 785.4)
    clk_root_hub_clk           met4         16.9    0.600    0.300  (1415.1 788.8) (1415.7 805.8)
    clk_root_hub_clk           met3          1.2    0.300    0.300  (1414.3 785.6) (1415.6 785.9)
    FAIL trunk net clk_root_hub_clk has a 1.2 um segment on met3
    FAIL trunk net clk_root_hub_clk is 0.300 um wide on met3, under twice the default
    clk_root_hub_clk           met4          1.5    0.600    0.300  (1413.3 786.8) (1414.8 787.4)
    clk_root_hub_clk           met4          2.6    0.600    0.300  (1413.3 786.8) (1413.9 789.4)
    clk_root_hub_clk           met4          2.0    0.600    0.300  (1414.2 785.4) (1414.8 787.4)
    clk_root_hub_clk           met4          2.4    0.600    0.300  (1413.3 788.8) (1415.7 789.4)
    clk_root_hub_clk           22 wires of pin access, 22 vias
    clk_root_nw_arm_clk        met5        137.5    3.200    1.600  (1302.5 1309.1) (1440.0 1312.3)
    clk_root_nw_arm_clk        met4        594.2    0.600    0.300  (1438.1 716.8) (1438.7 1311.0)
    clk_root_nw_arm_clk        32 wires of pin access, 29 vias
    clk_root_west_clk          met4        172.6    0.600    0.300  (860.4 725.6) (861.0 898.2)
    clk_root_west_clk          met5        566.2    3.200    1.600  (859.1 724.3) (1425.3 727.5)
    clk_root_west_clk          30 wires of pin access, 25 vias
    clk_branch_u_smp_clk_mux_1_clk met4          1.3    0.600    0.300  (975.4 1038.4) (976.0 1039.7)
    clk_branch_u_smp_clk_mux_1_clk met5        767.7    3.200    1.600  (209.5 1037.1) (977.3 1040.3)
    clk_branch_u_smp_clk_mux_1_clk met3         22.6    0.300    0.300  (975.5 1039.2) (998.1 1039.5)
    FAIL trunk net clk_branch_u_smp_clk_mux_1_clk has a 22.6 um segment on met3
    FAIL trunk net clk_branch_u_smp_clk_mux_1_clk is 0.300 um wide on met3, under twice the default
    clk_branch_u_smp_clk_mux_1_clk 8 wires of pin access, 10 vias
    Segments from routed wires
    nets on met5 without the trunk rule: 0
    
    Loads extracted, build/signoff/serang_acq/parasitics/ss_100C_1v60.spef
    net                        driver                                          load_pF
    clk                        port clk                                         0.0108
    clk_trunk_0_clk            clk_trunk_0 sky130_fd_sc_hd__clkbuf_16           0.2087
    FAIL trunk net clk_trunk_0_clk loads its driver with 0.20867772028594633 pF, over 0.200 pF
    clk_root_u_axi_clk_mux_clk clk_root_u_axi_clk_mux sky130_fd_sc_hd__clkbuf_16     0.1177
    clk_root_u_smp_clk_mux_clk clk_root_u_smp_clk_mux sky130_fd_sc_hd__clkbuf_16     0.1907
    clk_root_axi_clk           clk_root_axi sky130_fd_sc_hd__clkbuf_16          0.1920
    clk_root_equalizer_clk     clk_root_equalizer sky130_fd_sc_hd__clkbuf_16     0.1997
    clk_root_hub_clk           clk_root_hub sky130_fd_sc_hd__clkbuf_16          0.0656
    clk_root_nw_arm_clk        clk_root_nw_arm sky130_fd_sc_hd__clkbuf_16       0.2133
    FAIL trunk net clk_root_nw_arm_clk loads its driver with 0.21328544399373817 pF, over 0.200 pF
    clk_root_west_clk          clk_root_west sky130_fd_sc_hd__clkbuf_16         0.1782
    clk_branch_u_smp_clk_mux_1_clk clk_branch_u_smp_clk_mux_1 sky130_fd_sc_hd__clkbuf_16     0.1628
    trunk_report: FAIL (10)
