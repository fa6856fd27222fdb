# -----------------------------------------------------------------------------
# eco3_table.tcl: SATURATED and VERSION 0x0101 on spare cells
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Nets of the database
# -----------------------------------------------------------------------------

# Old data inputs of the two low ring output bits, taken before the rewire
eco::net ring_out_0_old  register {u_ring.ring_out_data[0]}   D
eco::net ring_out_1_old  register {u_ring.ring_out_data[1]}   D

# Register outputs, the snapshot strobe of tda_status and the ring's decodes
# are found by their function over the registers that form them, so that a
# load takes the nearest of a register's buffered copies too
eco::net lbp_saturated   function {[Q u_descriptor.lbp_saturated]}
eco::net pair_saturated  function {[Q u_descriptor.pair_saturated]}
eco::net front_described function {[Q {u_status.event_seen[3]}]}
eco::net rear_described  function {[Q {u_status.event_seen[9]}]}
eco::net address_2       function {[Q {u_ring.register_address[2]}]}
eco::net snapshot_done   function {[Q u_ring.snapshot_done]}
eco::net take_snapshot   function {[Q u_status.u_ring_reset_sync.stage2] & [Q {u_status.settle[4]}]
                                   & ([Q u_status.snapshot_request] ^ [Q u_status.snapshot_ack])}
eco::net byte2_read      function {[P ring_in_valid] & [Q u_ring.addressed] & [N u_ring.write_command]
                                   & [N {u_ring.byte_index[0]}] & [Q {u_ring.byte_index[1]}]}
eco::net version_address function {[N {u_ring.register_address[6]}] & [N {u_ring.register_address[5]}]
                                   & [N {u_ring.register_address[4]}] & [N {u_ring.register_address[3]}]
                                   & [N {u_ring.register_address[2]}] & [Q {u_ring.register_address[1]}]
                                   & [Q {u_ring.register_address[0]}]}

# Two decodes of the counter reads that together leave 0x00 and 0x04: the
# upper bits and bit 1 zero, and counter index bits [1:0] zero
eco::net upper_low_zero  function {[N {u_ring.register_address[6]}] & [N {u_ring.register_address[5]}]
                                   & [N {u_ring.register_address[4]}] & [N {u_ring.register_address[1]}]}
eco::net index_low_zero  function {[N {u_ring.register_address[0]}]
                                   & ([Q {u_ring.register_address[3]}] ^ [N {u_ring.register_address[1]}])}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# The header flag is formed at the descriptor unit and sent on by a buffer.
# Ring bit 0 takes the spares beside the status snapshot registers, and the
# rear view's flags, bit 1 and the decode those beside the ring's registers.
eco::place descriptor u_descriptor.pair_saturated
eco::place front      {u_status.snapshot_data[1]}
eco::place rear       u_ring.snapshot_done

# The front view's flags take cluster 07, east of tda_status. The two
# status clusters hold one buf_8 each, and a new flop there whose chain
# passes far away needs one for its scan output, so only three of the four
# flops fit there. Cluster 07's flops lie on ungated leaves beside links of
# chains 2 and 3, and the flags' far functional nets, which have most of the
# 10 ns period to spare, are carried by spare buffers of clusters 01, 07, 21
# and 31.
eco::cluster_place front_flags spare_07

# -----------------------------------------------------------------------------
# Header flag
# -----------------------------------------------------------------------------

#         name             type       place        pins
eco::gate header_clear     nor2_1     descriptor   A lbp_saturated B pair_saturated
eco::gate header_flag      inv_1      descriptor   A header_clear
eco::gate header_drive     buf_8      descriptor   A header_flag

# -----------------------------------------------------------------------------
# Sticky flags and their snapshot copies
# -----------------------------------------------------------------------------

#         name             type       place        register                      reset like               pins
eco::flop front_saturated  sdfrtp_1   front_flags  {u_status.saturated[0]}       u_status.snapshot_data*  D front_next
eco::flop front_copy       sdfrtp_1   front_flags  {u_status.snapshot_data[192]} u_status.snapshot_data*  D front_copy_next
eco::flop rear_saturated   sdfrtp_1   rear         {u_status.saturated[1]}       u_status.snapshot_data*  D rear_next
eco::flop rear_copy        sdfrtp_1   rear         {u_status.snapshot_data[193]} u_status.snapshot_data*  D rear_copy_next

# saturated_next = set | saturated & !take_snapshot, as !((!saturated | take_snapshot) & !set)
#         name             type       place        pins
eco::gate front_set_n      nand2_1    front_flags  A front_described B header_drive
eco::gate front_kept_n     inv_1      front_flags  A front_saturated
eco::gate front_next       o21ai_0    front_flags  A1 front_kept_n A2 take_snapshot B1 front_set_n
eco::gate front_copy_next  mux2_1     front_flags  A0 front_copy A1 front_saturated S take_snapshot

eco::gate rear_set_n       nand2_1    rear         A rear_described B header_drive
eco::gate rear_kept_n      inv_1      rear         A rear_saturated
eco::gate rear_next        o21ai_0    rear         A1 rear_kept_n A2 take_snapshot B1 rear_set_n
eco::gate rear_copy_next   mux2_1     rear         A0 rear_copy A1 rear_saturated S take_snapshot

# -----------------------------------------------------------------------------
# Ring read of 0x04 and VERSION bit 0
# -----------------------------------------------------------------------------

# Address 0x04, read once the snapshot is done, at byte 2 of a read frame.
# An o22ai whose A2 and B2 stay on the tie serves as a NAND, and an fa_1
# whose carry input stays there as an AND at COUT, since the two clusters
# hold too few NAND and NOR cells for the change.
eco::gate address_miss     nand2_1    rear         A upper_low_zero B index_low_zero
eco::gate ready_miss       o22ai_1    rear         A1 address_2 B1 snapshot_done
eco::gate saturated_ready  nor2_1     rear         A address_miss B ready_miss
eco::gate saturated_byte   fa_1:COUT  rear         A saturated_ready B byte2_read

# The old read value of bits 1 and 0 is 0 at addresses 0x03 and 0x04, so the
# new value is ORed in at byte 2 without any other change
eco::gate ring_out_1_n     a21oi_1    rear         A1 saturated_byte A2 rear_copy B1 ring_out_1_old
eco::gate ring_out_1       inv_1      rear         A ring_out_1_n
eco::gate ring_out_0_n     a21oi_1    front        A1 saturated_byte A2 front_copy B1 ring_out_0_old
eco::gate version_byte_n   o22ai_1    front        A1 byte2_read B1 version_address
eco::gate ring_out_0       nand2_1    front        A ring_out_0_n B version_byte_n

eco::drive {u_ring.ring_out_data[0]} D ring_out_0
eco::drive {u_ring.ring_out_data[1]} D ring_out_1
