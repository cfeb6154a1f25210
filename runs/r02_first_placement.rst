==========================
r02: first placed design
==========================

The flow ran from synthesis through detailed placement at ``STREAMS`` 3 from
commit b478c83, on eight threads. Timing is at SS with the full functional
constraints (scan flops in place, clock gates, 5% derates, 10% on the SRAM and
PHY views, 40 ps setup uncertainty), ideal clocks and placement parasitics.

================================ ===============================
item                             result
================================ ===============================
synthesized cells                75,432 (8,652 um2 of cells)
core                             292.032 x 182.520 um (1.600)
utilization at the floorplan     52.05% (cells, taps, macros)
scan flops swapped               6,290 (26 synchronizer stages kept)
placed design area               28,374 um2
WNS / TNS at SS, ``core_clk``    +26.95 ps / 0
SLVT share                       16.1% of cells
================================ ===============================

The worst endpoints after detailed placement lie in the equalizer's
interpolation and multiplier stages and in the weight store's bank state::

  u_eq.u_interp.w_s2[3][13]$_DFFE_PP_/D      1155.75 1128.81   26.95 (MET)
  u_wt.complete[1]$_SDFFE_PP0P_/D            1176.92 1148.81   28.11 (MET)
  u_eq.u_cmul_lower.im_re_high[23]$_DFFE_PP_/D 1162.80 1134.39 28.42 (MET)

The FFT loop, the path the plan names as the main risk, does not appear among
the worst endpoints. Before this run two RTL changes were made for timing in
the units' own trials: the FFT's block floating point shift moved from the
butterfly input into the permute stage, and both complex multipliers were split
into byte partial products over two register stages (without them the first
multiplier stage missed by about 320 ps at SS in unplaced trials).

Global placement is wirelength-driven. A timing-driven global placement took
21 minutes against about 2.5, and repair after it closed the same paths, so
the faster setting was kept. Setup is repaired with a margin of 25 ps to absorb
legalization.

Not checked in this run: hold (no clock tree), routing, IR drop and scan chains
(flops are replaced but not stitched). The floorplan check passed every item
but the chain count, which it reports as not judged until the chains exist.
