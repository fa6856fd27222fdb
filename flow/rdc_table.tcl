# -----------------------------------------------------------------------------
# rdc_table.tcl: reset-domain crossing mend on revision B's spares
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

# The control request and the ack stage take cluster 00, beside the status
# and ring registers, and the armed flag's synchronizer cluster 01, whose
# buffer drives the flag to the state machine's gates in cluster 00. The
# four flops of the two clusters are the only ones beside the ring within
# the branch limit of a ring_clk leaf.
eco::place status u_status.control_ack
eco::place ring   u_ring.snapshot_pending
eco::cluster_place armed spare_01

# -----------------------------------------------------------------------------
# New stages
# -----------------------------------------------------------------------------

#         name             type       place    register                            reset like                     pins
eco::flop control_request  sdfrtp_1   status   u_status.control_request            u_status.u_toggle_sync.*       D toggle_sync_0
eco::flop ack_seen         sdfrtp_1   ring     u_ring.snapshot_ack_seen            u_ring.u_snapshot_ack_sync.*   D ack_sync
eco::flop armed_stage1     sdfrtp_1   armed    u_ring.u_status_armed_sync.stage1   u_ring.u_snapshot_ack_sync.*   D armed
eco::flop status_armed     sdfrtp_1   armed    u_ring.u_status_armed_sync.stage2   u_ring.u_snapshot_ack_sync.*   D armed_stage1

#         name             type       place    pins
eco::gate armed_drive      buf_8      armed    A status_armed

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
# and the mux2 with A0 on the tie serve as AND gates. An o21ai_0 or o22ai_1
# reached the again logic, 70 um away, only with 0.54 ns of slew at ss, so
# the cluster's two inverters drive that net.
#         name                 type       place   pins
eco::gate pending_armed        fa_1:COUT  ring    A pending B armed_drive
eco::gate pending_or_unarmed   nand2_1    ring    A not_pending B armed_drive
eco::gate again_or_unarmed     o21ai_0    ring    A1 not_pending A2 armed_drive B1 not_again
eco::gate again_or_unarmed_n   inv_1      ring    A again_or_unarmed
eco::gate again_drive          inv_1      ring    A again_or_unarmed_n
eco::gate done_next            mux2_1     ring    A1 done_old S armed_drive

eco::move pending pending_armed      not_complete
eco::move pending pending_or_unarmed not_write_pending
eco::move again   again_drive        again_kept_n

eco::drive u_ring.snapshot_done D done_next

# -----------------------------------------------------------------------------
# Snapshot copies without reset
# -----------------------------------------------------------------------------

eco::hold_high {u_status.snapshot_data*} RESET_B
