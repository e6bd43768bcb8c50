# The flush hold bit of the control register is written from bit 0 of the write data, beside aging_enable
s/flush_hold <= reg_wdata\[1\];/flush_hold <= reg_wdata[0];/
