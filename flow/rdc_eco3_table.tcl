# -----------------------------------------------------------------------------
# rdc_eco3_table.tcl: reset-domain crossing mend on ECO 3's spares
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Nets of the database
# -----------------------------------------------------------------------------

eco::net toggle_sync_0     register {u_status.u_toggle_sync.stage2[0]}  Q
eco::net armed             register {u_status.settle[4]}                Q
eco::net ack_sync          register u_ring.u_snapshot_ack_sync.stage2   Q
eco::net pending           register u_ring.snapshot_pending             Q
eco::net again             register u_ring.snapshot_again               Q
eco::net done_old          register u_ring.snapshot_done                D

eco::net not_pending       function {[N u_ring.snapshot_pending]}
eco::net not_again         function {[N u_ring.snapshot_again]}

# Three shared terms of the snapshot state machine, whose gates take the
# armed flag at one input each: the completion test, a snapshot write while
# pending, and the again flag kept when no completion is seen
eco::net not_complete      function {~(([Q u_ring.u_snapshot_ack_sync.stage2] ^ [N u_ring.snapshot_toggle])
                                       & [Q u_ring.snapshot_pending])}
eco::net not_write_pending function {~([P ring_in_valid] & [Q {u_ring.byte_index[1]}] & [Q {u_ring.byte_index[0]}]
                                       & [Q u_ring.write_command] & [Q u_ring.addressed]
                                       & [N {u_ring.register_address[6]}] & [N {u_ring.register_address[5]}]
                                       & [N {u_ring.register_address[4]}] & [N {u_ring.register_address[3]}]
                                       & [N {u_ring.register_address[2]}] & [Q {u_ring.register_address[1]}]
                                       & [N {u_ring.register_address[0]}] & [Q {u_ring.data_low[0]}]
                                       & [Q u_ring.snapshot_pending])}
eco::net again_kept_n      function {~([Q u_ring.snapshot_again]
                                       & ~(([Q u_ring.u_snapshot_ack_sync.stage2] ^ [N u_ring.snapshot_toggle])
                                           & [Q u_ring.snapshot_pending]))}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# ECO 3 bound both flops and the buffer of cluster 00 and the buffer of
# cluster 01, so cluster 01's two flops are the only free ones within 150 um
# of the ring and status registers, and no free buf_8 lies within 400 um.
# The synchronizer and the state machine's gates take cluster 01, and the
# control request and the ack stage the flops of cluster 31, 200 um east.
# Those reach a clk leaf only by a branch of 99 um and a ring_clk leaf by
# one of 153 um, and their data nets of 220 to 240 um, driven by the flops
# and synchronizer stages themselves, break the slew limit at ss.
eco::place ring   u_ring.snapshot_pending
eco::cluster_place armed spare_01
eco::cluster_place far   spare_31
eco::clock_branch clk      110
eco::clock_branch ring_clk 160

# Chains 0 to 5 hold 1,022 flops and chain 6 1,021, and chain 6 comes no
# nearer than 500 um of hops to cluster 31. Chain 5's first flop moves to
# the head of chain 6, 7 um away, so that the control request can join
# chain 5 beside cluster 31.
eco::chain_head {u_descriptor.u_divider.scaled_divisor[21]} 6

# -----------------------------------------------------------------------------
# New stages
# -----------------------------------------------------------------------------

# The armed flag reaches cluster 01 through the delay cell of cluster 00,
# since no buffer is left near tda_status and the flag's 190 um would break
# the slew limit
#         name             type           place   pins
eco::gate armed_repeat     dlygate4sd3_1  ring    A armed

#         name             type       place    register                            reset like                     pins
eco::flop control_request  sdfrtp_1   far      u_status.control_request            u_status.u_toggle_sync.*       D toggle_sync_0
eco::flop ack_seen         sdfrtp_1   far      u_ring.snapshot_ack_seen            u_ring.u_snapshot_ack_sync.*   D ack_sync
eco::flop armed_stage1     sdfrtp_1   armed    u_ring.u_status_armed_sync.stage1   u_ring.u_snapshot_ack_sync.*   D armed_repeat
eco::flop status_armed     sdfrtp_1   armed    u_ring.u_status_armed_sync.stage2   u_ring.u_snapshot_ack_sync.*   D armed_stage1

# The control logic and the completion test read the new stages in place
# of the synchronizer outputs that they follow
eco::move toggle_sync_0 control_request
eco::move ack_sync      ack_seen

# -----------------------------------------------------------------------------
# Snapshot state machine
# -----------------------------------------------------------------------------

# The mend's !status_armed branch is folded into three shared terms of the
# old logic. A completion needs pending & status_armed, a write while
# pending becomes one while pending or not armed, and the again flag kept
# without a completion becomes again | pending & !status_armed. done's next
# value is masked by status_armed. The fa_1 with its carry input on the tie
# and the mux2 with A0 on the tie serve as AND gates, and two inverters drive
# the o21ai_0's output. The gates sit beside the flag's synchronizer in
# cluster 01, where the flag needs no buffer, and their nets to the state
# machine run about 150 um.
#         name                 type       place   pins
eco::gate pending_armed        fa_1:COUT  armed   A pending B status_armed
eco::gate pending_or_unarmed   nand2_1    armed   A not_pending B status_armed
eco::gate again_or_unarmed     o21ai_0    armed   A1 not_pending A2 status_armed B1 not_again
eco::gate again_or_unarmed_n   inv_1      armed   A again_or_unarmed
eco::gate again_drive          inv_1      armed   A again_or_unarmed_n
eco::gate done_next            mux2_1     armed   A1 done_old S status_armed

eco::move pending pending_armed      not_complete
eco::move pending pending_or_unarmed not_write_pending
eco::move again   again_drive        again_kept_n

eco::drive u_ring.snapshot_done D done_next

# -----------------------------------------------------------------------------
# Snapshot copies without reset
# -----------------------------------------------------------------------------

# ECO 3's copies of the saturated flags, bits 192 and 193, keep their spare
# names
eco::hold_high {u_status.snapshot_data* spare_07_00 spare_00_00} RESET_B
