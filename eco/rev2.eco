# ============================================================================
# rev2.eco
# Revision 2 on the released top's spare gates
# ============================================================================

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

# Signals of the revised RTL that the gates below take, each found in the
# routed netlist as a net of the same function
probe tsf_merger   u_merger   late_mask = late_mask
probe tsf_merger   u_merger   head_end  = head_end
probe tsf_apb_regs u_apb_regs id_select = request_address == ADDR_ID
probe tsf_tap      u_tap      idcode_capture = capture_dr & (instruction == IR_IDCODE)

# ----------------------------------------------------------------------------
# LATE counts discarded segment records only
# ----------------------------------------------------------------------------

late_segment0 = mux2(u_merger.late_mask[0], 0, u_merger.head_end[0])
late_segment1 = mux2(u_merger.late_mask[1], 0, u_merger.head_end[1])
# late_mask[2] leaves a small gate on the merger's longest path, so a spare
# buffer beside that gate takes the new wire off it.
late_mask2_copy = buf(u_merger.late_mask[2])
late_segment2 = mux2(late_mask2_copy, 0, u_merger.head_end[2])
late_segment3 = mux2(u_merger.late_mask[3], 0, u_merger.head_end[3])
late_none_low  = nor2(late_segment0, late_segment1)
late_none_high = nor2(late_segment2, late_segment3)
late_count     = nand2(late_none_low, late_none_high)
u_merger.late_discard <- late_count

# ----------------------------------------------------------------------------
# ID reads 0x54534602
# ----------------------------------------------------------------------------

id_bit0 = mux2(D(u_apb_regs.read_data[0]), 0, u_apb_regs.id_select)
id_bit1 = mux2(D(u_apb_regs.read_data[1]), D(u_apb_regs.read_data[0]), u_apb_regs.id_select)
u_apb_regs.read_data[0] <- id_bit0
u_apb_regs.read_data[1] <- id_bit1

# ----------------------------------------------------------------------------
# IDCODE captures 0x2A5F0C9D
# ----------------------------------------------------------------------------

idcode_bit28 = mux2(D(u_tap.data_shift[28]), 0, u_tap.idcode_capture)
idcode_bit29 = mux2(D(u_tap.data_shift[29]), D(u_tap.data_shift[28]), u_tap.idcode_capture)
u_tap.data_shift[28] <- idcode_bit28
u_tap.data_shift[29] <- idcode_bit29
