==========================
r01: first full synthesis
==========================

The full RTL was synthesized with the project's ORFS settings (slow corner,
LVT, RVT and SLVT, no full-adder map, ``-noabc`` in the generic pass) at
``STREAMS`` 4 and 3, from commit 4d2a7d6 with the parameter set on the command
line. Cell area excludes the SRAM and PHY macros.

======= ====== ========== ======= ======= ====== ==========
STREAMS cells  area (um2) flops   buffers SLVT   SRAMs
======= ====== ========== ======= ======= ====== ==========
4       79,489 8,975      6,697   5,656   11,417 18
3       75,432 8,651      6,316   5,382   12,273 15
======= ====== ========== ======= ======= ====== ==========

Both counts lie well above the planned 52,000 cells, and 3 lies nearest, so
``STREAMS`` is set to 3. Five streams was not synthesized, since a stream only
adds cells (about 4,000 a stream here).

The excess is in the arithmetic. The three twiddle multipliers and the two
equalizer multipliers are 20 real 16 x 16 multipliers, split into byte partial
products for the 1.240 ns cycle and mapped without the kit's full-adder cells,
because the stock adder map made them about 160 ps too slow. Each costs about
1,800 cells, about 36,000 in all, against the plan's estimate for the whole
datapath. The twiddle table's three octant lookups add about 4,600 cells. No
function was cut or padded to move the count.

Not checked in this run: timing (synthesis only), and five streams.
