# the revision's logic change in spare cells: CTRL bit 3 (IRQ_LOW), its read-back and the
# polarity of irq
# the cells come from the spare group nearest the registers that the change taps
set metal_anchors {
    {irq_core$_DFF_PN0_}
    {u_core.u_host_if.group_held[3]$_DFF_PN0_}
    {u_core.u_host_if.u_ctrl_gate.u_cell}
    {u_core.u_host_if.register[0]$_DFF_PN0_}
}

# the bit: a spare flip-flop of the core_clk tree that loads the write data when the CTRL
# write enable is high, reset with the CTRL register by rst_n alone
# read-back: bit 3 of the global group's answer gains the bit while the address is CTRL's
# irq: the flip-flop's next state is inverted while the bit is set. Its new net runs from the group
# to irq_core's D pin outside it, so one of the group's diodes guards that gate against a long wire
set metal_edits {
    {connect ff0 RESET_B {leaf {u_core.u_host_if.ctrl_smp_reset$_DFF_PN0_} RESET_B}}
    {connect mux S {pin u_core.u_host_if.u_ctrl_gate.u_cell GATE}}
    {connect mux A0 {spare ff0 Q}}
    {connect mux A1 {pin {u_core.u_host_if.request_wdata[3]$_DFF_PN0_} Q}}
    {connect mux X {new irq_low_next}}
    {connect ff0 D {new irq_low_next}}
    {connect xor A {pin {irq_core$_DFF_PN0_} D}}
    {connect xor B {spare ff0 Q}}
    {connect xor X {new irq_next}}
    {move {irq_core$_DFF_PN0_} D {new irq_next}}
    {connect diode0 A {new irq_next}}
    {connect or A {pin {u_core.u_host_if.register[3]$_DFF_PN0_} Q}}
    {connect or B {pin {u_core.u_host_if.register[2]$_DFF_PN0_} Q}}
    {connect or X {new address_high}}
    {connect nor A {new address_high}}
    {connect nor B {pin {u_core.u_host_if.register[1]$_DFF_PN0_} Q}}
    {connect nor Y {new address_zero}}
    {connect and A {new address_zero}}
    {connect and B {pin {u_core.u_host_if.register[0]$_DFF_PN0_} Q}}
    {connect and X {new ctrl_read}}
    {connect andor A1 {new ctrl_read}}
    {connect andor A2 {spare ff0 Q}}
    {connect andor B1 {pin {u_core.u_host_if.group_held[3]$_DFF_PN0_} D}}
    {connect andor X {new read_bit}}
    {move {u_core.u_host_if.group_held[3]$_DFF_PN0_} D {new read_bit}}
}
