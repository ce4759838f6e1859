# Release 1.3 on the spare cells of release 1.2, by metal only
#
# register RTL_REGISTER SPARE_FLOP PIN=NET...   a spare flop becomes the register
# gate SPARE_GATE ENA=NET                       a spare clock gate's enable moves
# logic SPARE_CELL PIN=NET...                   a spare cell's inputs and output
# rewire CELL PIN=NET...                        a start cell's pin moves to another net
#
# NET is a net of the 1.2 layout, a new net (eco3_*), @high or @low for the
# cell's own cluster ties, or $CELL.PIN for the net on that pin in 1.2.

# Rebuild toggle, in the correction banks' clock
# Cluster c028 sits among the banks' schedule flops, so its gate hangs on the
# banks' gated clock. The running state comes from c014, beside the core
# controller, on one net.
logic spare_c014_and0 A=_016310_ B=_001332_ Y=eco3_frame_running
logic spare_c028_nand0 A=_018755_ B=eco3_frame_running Y=eco3_rebuild_event_n
logic spare_c028_xor0 A=$spare_c028_flop0.QN B=eco3_rebuild_event_n Y=eco3_toggle_next
logic spare_c028_and0 A=net2445 B=eco3_toggle_next Y=eco3_toggle_d
register u_correction.u_corr_banks.rebuild_toggle$_DFFE_PP_ spare_c028_flop0 D=eco3_toggle_d
gate spare_c028_gate ENA=@high

# Event crossing into clk_reg
logic spare_c047_inv0 A=$spare_c028_flop0.QN Y=eco3_rebuild_toggle
register u_regs.event_q[3]$_DFF_P_ spare_c047_flop0 D=eco3_rebuild_toggle
logic spare_c047_inv1 A=$spare_c047_flop0.QN Y=eco3_event_q
register u_regs.event_last[3]$_DFF_P_ spare_c047_flop1 D=eco3_event_q
logic spare_c047_xor0 A=$spare_c047_flop0.QN B=$spare_c047_flop1.QN Y=eco3_event_change
gate spare_c047_gate ENA=@high
logic spare_c048_and0 A=eco3_event_change B=net1756 Y=eco3_event_seen
logic spare_c048_nand0 A=eco3_event_change B=net1756 Y=eco3_event_seen_n

# IRQ_STATUS bit 3: set by the event, cleared by a write of 1
logic spare_c048_aoi0 A1=_017424_ A2=net1996 B1=$spare_c048_flop0.QN B2=@high Y=eco3_status_keep
logic spare_c048_ao0 A1=net2459 A2=eco3_event_seen B1=net2459 B2=eco3_status_keep Y=eco3_status_d
register u_regs.irq_status[3]$_DFFE_PP_ spare_c048_flop0 D=eco3_status_d

# IRQ_ENABLE bit 3, written through byte strobe 0
logic spare_c048_nand1 A=_017468_ B=_016014_ Y=eco3_enable_write_n
logic spare_c027_and0 A=_017468_ B=_016014_ Y=eco3_enable_write
logic spare_c027_aoi0 A1=eco3_enable_write A2=net6635 B1=eco3_enable_write_n B2=$spare_c048_flop1.QN Y=eco3_enable_next
logic spare_c046_and0 A=net2459 B=eco3_enable_next Y=eco3_enable_d
register u_regs.irq_enable[3]$_DFFE_PP_ spare_c048_flop1 D=eco3_enable_d
gate spare_c048_gate ENA=@high

# Interrupt: bit 3 joins the value, and its event or clear the update
logic spare_c046_ao0 A1=eco3_status_d A2=eco3_enable_d B1=_021999_ B2=@high Y=eco3_irq_value
rewire _054345_ A1=eco3_irq_value C1=eco3_irq_value
logic spare_c027_nand0 A=_017424_ B=net1996 Y=eco3_clear_n
logic spare_c027_nand1 A=eco3_event_seen_n B=eco3_clear_n Y=eco3_irq_update
logic spare_c027_inv0 A=eco3_irq_update Y=eco3_irq_update_n
logic spare_c027_ao0 A1=eco3_irq_update A2=eco3_irq_value B1=eco3_irq_update_n B2=_022000_ Y=eco3_irq_d
rewire u_regs.irq_q$_DFFE_PP_ D=eco3_irq_d

# Read data bit 3 at IRQ_STATUS and IRQ_ENABLE
logic spare_c048_nor0 A=_017037_ B=_000146_ Y=eco3_read_select
logic spare_c047_ao0 A1=_017007_ A2=$spare_c048_flop1.QN B1=_000145_ B2=$spare_c048_flop0.QN Y=eco3_read_bit_n
logic spare_c048_nand30 A=_016996_ B=eco1_net016708 C=eco3_read_select Y=eco3_read_load_n
logic spare_c048_nor1 A=eco3_read_load_n B=eco3_read_bit_n Y=eco3_read_bit
logic spare_c048_or0 A=$u_regs.rdata_q[3]$_DFFE_PP_.D B=eco3_read_bit Y=eco3_rdata_d
rewire u_regs.rdata_q[3]$_DFFE_PP_ D=eco3_rdata_d

# REVISION 3: bit 4 onto its alternate tie
logic spare_revision_4_alt H=eco3_revision_bit_4
rewire eco2__049910_ A1=eco3_revision_bit_4
