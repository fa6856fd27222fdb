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

# Nets of ECO 3 that the rebuilt flags read: the snapshot strobe and the
# header flag, each already carried east by a spare buf_8, and the rear
# copy, whose reader in the ring keeps its place
eco::net take_snapshot_far named eco3__01914__far
eco::net header_far        named eco3_header_drive_far
eco::net rear_copy_old     named eco3_rear_copy
eco::net rear_described    function {[Q {u_status.event_seen[9]}]}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# Cluster 00, 50 um from the ring's and status registers, is the only one
# near them with two flops, and ECO 3 bound both to the rear view's flags,
# whose scan path took the buf_8 of clusters 00 and 03 to a chain link
# 300 um south. Cluster 01 is 140 um away, and cluster 31, the next, 220 um:
# a size-1 driver over that distance breaks the slew limit, and no free
# buf_8 lies near either end. So the rear flags and their four gates move to
# cluster 23, 80 um from an ungated clk leaf and within a buf_8's span of
# the ring, the status snapshot strobe's and the header flag's buffers and
# the described flag's register, and their two flops and the two buf_8 come
# free: the control request and the ack stage take cluster 00's flops, the
# armed flag's synchronizer keeps cluster 01, and the buf_8 of clusters 00
# and 23 carry the rear view's described flag out and the rear copy back
# to the ring's read logic.
eco::release {spare_00_00 spare_00_01 spare_00_02 spare_00_06 spare_00_09 spare_00_11 spare_00_12 spare_03_12}

eco::place ring   u_ring.snapshot_pending
eco::cluster_place armed    spare_01
eco::cluster_place rear_far spare_23
eco::clock_branch clk      110
eco::clock_branch ring_clk 160

# The chains that pass beside cluster 23 and tda_status are not the
# shortest, so the new flops take the cheapest links, and flops of the
# longer chains then move to the shorter ones
eco::chains_by_link

# -----------------------------------------------------------------------------
# Rear view's flags of ECO 3, rebuilt in cluster 23
# -----------------------------------------------------------------------------

# As in ECO 3: saturated_next = set | saturated & !take_snapshot, and the
# copy loads the flag at the snapshot. The copy has no reset (held high
# below), as every snapshot copy of the mend.
#         name             type       place     register                      reset like              pins
eco::flop rear_saturated   sdfrtp_1   rear_far  {u_status.saturated[1]}       u_status.event_seen*    D rear_next
eco::flop rear_copy        sdfrtp_1   rear_far  {u_status.snapshot_data[193]} u_status.event_seen*    D rear_copy_next

#         name             type       place     pins
eco::gate rear_set_n       nand2_1    rear_far  A rear_described B header_far
eco::gate rear_kept_n      inv_1      rear_far  A rear_saturated
eco::gate rear_next        o21ai_0    rear_far  A1 rear_kept_n A2 take_snapshot_far B1 rear_set_n
eco::gate rear_copy_next   mux2_1     rear_far  A0 rear_copy A1 rear_saturated S take_snapshot_far

eco::move rear_copy_old rear_copy

# -----------------------------------------------------------------------------
# New stages
# -----------------------------------------------------------------------------

# The armed flag reaches cluster 01 through the delay cell of cluster 00,
# since the flag's 190 um from tda_status would break the slew limit
#         name             type           place   pins
eco::gate armed_repeat     dlygate4sd3_1  ring    A armed

#         name             type       place    register                            reset like                     pins
eco::flop control_request  sdfrtp_1   ring     u_status.control_request            u_status.u_toggle_sync.*       D toggle_sync_0
eco::flop ack_seen         sdfrtp_1   ring     u_ring.snapshot_ack_seen            u_ring.u_snapshot_ack_sync.*   D ack_sync
eco::flop status_armed     sdfrtp_1   armed    u_ring.u_status_armed_sync.stage2   u_ring.u_snapshot_ack_sync.*   D armed_stage1
eco::flop armed_stage1     sdfrtp_1   armed    u_ring.u_status_armed_sync.stage1   u_ring.u_snapshot_ack_sync.*   D armed_repeat

# The synchronizer's second stage is joined to its chain first, so that the
# first stage follows it there and the second stage's scan output stays
# beside it: that flop drives the flag to cluster 00 too.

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
# value is masked by status_armed. The o21ai_0 is weak, so the NAND beside
# it, its B input held high, and an inverter drive its output, and a mux2
# with one data input on the tie serves as an AND gate.
#
# The two terms on the pending flag sit in cluster 00 beside the state
# machine, the others beside the flag's synchronizer in cluster 01, whose
# nets to the state machine run about 150 um. The flag crosses the 100 um
# to cluster 00 from the delay cell of cluster 01 into one inverter, since
# from the synchronizer's flop, with the gates' loads on both sides, that
# net broke the slew limit and slowed the o21ai_0's input. The AND takes
# the inverted flag at its select, and the NAND the flag again from an
# xor2 whose B input is held high.
#         name                 type       place   pins
eco::gate armed_relay          dlygate4sd3_1  armed  A status_armed
eco::gate unarmed              inv_1      ring    A armed_relay
eco::gate armed_again          xor2_1     ring    A unarmed
eco::gate pending_armed        mux2_1     ring    A0 pending S unarmed
eco::gate pending_or_unarmed   nand2_1    ring    A not_pending B armed_again
eco::gate again_or_unarmed     o21ai_0    armed   A1 not_pending A2 status_armed B1 not_again
eco::gate again_or_unarmed_n   nand2_1    armed   A again_or_unarmed
eco::gate again_drive          inv_1      armed   A again_or_unarmed_n
eco::gate done_next            mux2_1     armed   A1 done_old S status_armed

eco::hold_high armed_again        B
eco::hold_high again_or_unarmed_n B

eco::move pending pending_armed      not_complete
eco::move pending pending_or_unarmed not_write_pending
eco::move again   again_drive        again_kept_n

eco::drive u_ring.snapshot_done D done_next

# -----------------------------------------------------------------------------
# Snapshot copies without reset
# -----------------------------------------------------------------------------

# ECO 3's copies of the saturated flags, bits 192 and 193: the front copy
# keeps its spare, and the rear copy is the table's
eco::hold_high {u_status.snapshot_data* spare_07_00 rear_copy} RESET_B
