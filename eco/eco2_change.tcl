# ECO 2 AS GATES
# The change of eco/eco2.patch written as the gates that the layout stage builds from spare cells.
# Signals are named here; the stage gives each one a net of the layout.

# INPUTS
# Each input is taken where the register block's own gates read the slice's port, behind the input
# buffer and the hold buffers that repair put ahead of them.
set eco_inputs {
    address_0 {u_regs reg_addr[0]}
    address_1 {u_regs reg_addr[1]}
    address_2 {u_regs reg_addr[2]}
    address_3 {u_regs reg_addr[3]}
    address_4 {u_regs reg_addr[4]}
    address_5 {u_regs reg_addr[5]}
    valid     {u_regs reg_valid}
    write     {u_regs reg_write}
    data_1    {u_regs reg_wdata[1]}
    reset_n   {u_regs rst_n}
}

# CUTS
# The list's offer is cut at the gate that drives the module's output: that gate now drives
# offer_raw, and the old net, with the walker and the list's own marking on it, becomes offer.
# The read data register, named as synthesis names it up to its cell suffix, is cut at its D pin,
# which moves to read_next.
set eco_driver_cuts {
    {u_flush_list voq_flush_list pick_valid offer_raw offer}
}
set eco_load_cuts {
    {{u_regs/reg_rdata[1]} D read_next read_old}
}

# GATES
# Each gate is a kind, its pins' signals and, where a path through it is short of setup, the signals
# whose places its spare is chosen by. The hold flop's own value comes back to its input through a
# buffer, since the loop through two gates alone is short of hold at the fast corner.
# CTRL is word 0x20. The hold flop gives the complement of the bit on QN, and keeps its scan and
# clock pins.
set eco_cells {
    hold_flop       {SDFH  {D hold_next QN hold_n}}
    hold_true       {INV   {A hold_n Y hold}}
    address_low     {OR5   {A address_0 B address_1 C address_2 D address_3 E address_4 Y address_low_any}}
    address_zero    {INV   {A address_low_any Y address_low_zero}}
    control_write   {AND5  {A address_5 B valid C write D reset_n E address_low_zero Y write_hit}}
    control_keep    {INV   {A write_hit Y keep}}
    hold_delay      {BUF   {A hold Y hold_late}}
    hold_next_gate  {AO32  {A1 reset_n A2 keep A3 hold_late B1 write_hit B2 data_1 Y hold_next}}
    control_read    {AND5  {A address_5 B valid C reset_n D address_low_zero E hold Y read_hold}}
    read_merge      {OR2   {A read_old B read_hold Y read_next} {read_old read_next}}
    offer_gate      {AND2  {A offer_raw B hold_n Y offer} {offer_raw offer}}
}
