# ---------------------------------------------------------------------------
# eco_metal_patch.tcl: the logic patch of release 1.2 on release 1.1's spares
# ---------------------------------------------------------------------------
# Data for flow/eco_metal.tcl. Release 1.2 adds CTRL bit 2, sat_pause, and
# INFO [31:24], REVISION = 0x12 (interface specification, sections 3 and
# 3.2). The patch is written against release 1.1's final database, whose
# content the stage checks by digest first, so its net names are fixed.
# Every gate is a spare cell of a named cluster (flow/spare_cells.tcl); the
# stage takes the first free spare of the kind in that cluster, or the
# member that the record names.
#
# Records
#   gate NAME CLUSTER KIND {PIN NET ...}   a spare takes a function; every
#                                          listed pin leaves the tie net,
#                                          every other input stays on it
#                                          (TIELO); KIND is a kind (nand2)
#                                          or a member (nand2_2)
#   pin  INSTANCE PIN NET                  an existing pin moves to a net
# A net that the database lacks is made. Each line gives the function in the
# RTL's terms; _n marks an active-low net.
#
# Nets of release 1.1 that the patch reads, found by signature on random
# patterns and read back from their cones:
#   u_regs._0303_   select_ctrl (access_addr == CTRL)
#   net7893         write_accepted (access_valid, access_write, no error)
#   _1697_          access_wdata[2]_n (QN of access_wdata[2])
#   net4643         rst (core reset, synchronizer output, buffered)
#   _0538_          cmd_pause_n (QN of u_regs.cmd_pause)
#   eco_net_1 .. 6  sat_events_n, the clamp pulse flops' QN (release 1.1)
#   eco_net_34      read data forced to zero (access_write or access_error)
#   eco_net_36      its complement
#   u_regs._0050_   select_info (access_addr == INFO)
#   eco_net_53, u_regs._1015_, u_regs._1026_
#                   D of ack_rdata[2], [25] and [28] in release 1.1
#   net4542         scan enable of u_sched.state[1:0], beside cluster 36
#   _7418_          NAND2 of cmd_clear_n and cmd_pause_n: the pause or clear
#                   request of the RUNNING state, the only functional load
#                   of cmd_pause
#
# Clusters: 36 at (45.0, 45.5) um beside u_regs' commands and u_sched's
# state, 37 at (69.9, 44.7) um and 48 at (58.6, 54.9) um on the clamp
# pulses' way to SAT_POINTS, 24 at (32.7, 31.7) um and 47 at (35.0, 55.5) um
# on the read data's way to ack_rdata.

set ::eco_metal::patch {

  # sat_pause register: D = !rst & (ctrl_write ? access_wdata[2] : sat_pause)
  # The spare flop of cluster 36 stands on clknet_leaf_152_clk, the ungated
  # leaf of cmd_run, cmd_pause and u_sched.state, so it captures every cycle.
  gate ctrl_write_n     36 nand2     {A u_regs._0303_ B net7893 Y u_regs.ctrl_write_n}
  gate ctrl_write       36 mux2_inv  {A u_regs.ctrl_write_n Y u_regs.ctrl_write}
  gate sat_pause_next_n 36 mux2_ao22 {A1 u_regs.ctrl_write A2 _1697_ B1 u_regs.ctrl_write_n B2 u_regs.sat_pause_n Y u_regs.sat_pause_next_n}
  gate sat_pause_d      36 nor2      {A net4643 B u_regs.sat_pause_next_n Y u_regs.sat_pause_d}
  gate sat_pause        36 sdff      {D u_regs.sat_pause_d SE net4542 SI _0538_ QN u_regs.sat_pause_n}

  # Scan: the flop joins chain 3 between u_regs.cmd_pause and
  # u_regs.window_reading
  pin {u_regs.window_reading$_DFFE_PP_} SI u_regs.sat_pause_n

  # Any clamp pulse: clamp_any_n = !(sat_events != 0). eco_net_1 and 2 are
  # the corrector's N9 and N10, eco_net_4 and 5 the predictor's N4 and N5,
  # eco_net_3 and 6 the weights' N6 and N1.
  gate clamp_corrector  37 nand2     {A eco_net_1 B eco_net_2 Y u_sched.clamp_corrector}
  # Cluster 48's first NAND2 is left: with every other wire held, its B and
  # Y pins meet on M2 at an end-of-line space. clamp_weights takes the
  # cluster's AOI21 with B on the tie, a NAND2 of A1 and A2.
  gate clamp_predictor  48 nand2_2   {A eco_net_4 B eco_net_5 Y u_sched.clamp_predictor}
  gate clamp_weights    48 aoi21     {A1 eco_net_3 A2 eco_net_6 Y u_sched.clamp_weights}
  gate clamp_updates_n  37 nor2      {A u_sched.clamp_corrector B u_sched.clamp_predictor Y u_sched.clamp_updates_n}
  gate clamp_updates    37 inv       {A u_sched.clamp_updates_n Y u_sched.clamp_updates}
  gate clamp_any_n      37 nor2      {A u_sched.clamp_updates B u_sched.clamp_weights Y u_sched.clamp_any_n}

  # pause_request = cmd_pause | (sat_pause & clamp_any), in place of
  # cmd_pause on the RUNNING state's request gate
  gate pause_request    36 oai21     {A1 u_regs.sat_pause_n A2 u_sched.clamp_any_n B _0538_ Y u_sched.pause_request}
  gate pause_request_n  36 inv       {A u_sched.pause_request Y u_sched.pause_request_n}
  pin _7418_ B u_sched.pause_request_n

  # CTRL read: read data bit 2 = sat_pause on a CTRL read
  gate ctrl_read_sat    24 nor2      {A eco_net_34 B u_regs.sat_pause_n Y u_regs.ctrl_read_sat}
  gate ack_rdata_2_d    24 mux2_ao22 {A1 eco_net_53 A2 eco_net_53 B1 u_regs.ctrl_read_sat B2 u_regs._0303_ Y u_regs.ack_rdata_2_d}
  pin {u_regs.ack_rdata\[2\]$_DFFE_PP_} D u_regs.ack_rdata_2_d

  # INFO read: bits 25 and 28 (REVISION 0x12) read 1 on an INFO read
  gate ack_rdata_25_d   48 mux2_ao22 {A1 u_regs._1015_ A2 u_regs._1015_ B1 u_regs._0050_ B2 eco_net_36 Y u_regs.ack_rdata_25_d}
  pin {u_regs.ack_rdata\[25\]$_DFFE_PP_} D u_regs.ack_rdata_25_d
  # Cluster 47's AO22 is left: with every other wire held, its pins meet on
  # M2 at an end-of-line space. An AOI21 and an inverter give the same
  # function: (select_info & !zero) | old D.
  gate ack_rdata_28_d_n 47 aoi21     {A1 u_regs._0050_ A2 eco_net_36 B u_regs._1026_ Y u_regs.ack_rdata_28_d_n}
  gate ack_rdata_28_d   47 inv       {A u_regs.ack_rdata_28_d_n Y u_regs.ack_rdata_28_d}
  pin {u_regs.ack_rdata\[28\]$_DFFE_PP_} D u_regs.ack_rdata_28_d
}
