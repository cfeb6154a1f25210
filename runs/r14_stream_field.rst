===========================
r14: the stream field trial
===========================

r13's sign-off left one compare point of its equivalence check on random
cycles, ``u_wt.set_stream[2]``. The weight store takes ``set_stream`` from
an accepted header, whose stream is below ``STREAMS``, so bit 2 is always 0
once written, and synthesis builds its next state from the header check
instead of from the field. Commit 9fba90f held only the stream bits that a
header can name, and r14 ran ``make gds`` from an empty build at that commit.

Synthesis gave 75,559 cells, 852 fewer than r13 for two fewer flops, and the
placement changed with it. Detailed placement read +19.28 ps (r13 +27.70),
and the floorplan check of the CI run at commit 2fc21ea failed on it::

  FAIL       sram_orientation       13 of 15 SRAMs face the cells that take their read data
             {u_fft.bank\[0\].u_bank.u_sram.u_macro (0 of 64)} {u_fft.bank\[1\].u_bank.u_sram.u_macro (0 of 64)}

The cells that take the four FFT banks' read data (the multiplexer in front
of the butterfly) lay at x 163 to 187 um, west of all four banks, where r13
put them between the banks at x 210 to 231 um. The banks on the west side of
the datapath have their pins east, towards the middle channel of the
floorplan, so they faced away from their readers.

============================  ===================  ===================
figure                        r13 (84d02e9)        r14 (9fba90f)
============================  ===================  ===================
cells after synthesis         76,411               75,559
setup at detailed placement   +27.70 ps            +19.28 ps
FFT read multiplexer          x 210 to 231 um      x 163 to 187 um
SRAM orientation              15 of 15             13 of 15
============================  ===================  ===================

The change was taken back (commit fd5c7d0) and r14 was stopped in its
shift ECO stage, so ``u_wt.set_stream[2]`` stays on random cycles and is listed.
Keeping the read multiplexer between the banks whatever the netlist, by a
region for the cells that the bank outputs drive, is the next change to the
placement stage, after which this RTL change can come back.
