=============
Design review
=============

Each row is a fault shown by working a concrete case through the plan, with
the fix now in the specification and the test or run that covers it. Runs are
those of the testbench. A check marked planned belongs to the first full pass
of the flow and does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Symbol 13 is read out 3,140 cycles (120 samples) after its window, past
       the boundary for an advance below 119 or a second antenna. A swap at the
       boundary gave it the next set, and early weights could overwrite it.
     - high
     - bank from the descriptor, released after the held subframe's last
       symbol, ``wt_ready`` low until then
     - weights, stalls
   * - R2
     - A word has no write mask, so it is written after its b half. The stated
       stages put that write an even distance from the read, into a read slot
       of all four banks, and a bubble makes the latency about 5,030.
     - high
     - read-to-write distance odd and at most 11
     - latency, workload, and the assertion in the FFT bank wrapper that no
       cycle both reads and writes a bank
   * - R3
     - The kit's SRAM models OR each write into the old word, so a first
       write leaves X where data is 0 and later writes corrupt earlier data.
     - high
     - own model of both macros, named for sign-off
     - macro model test (``make sram-model``), which the kit's model fails
       and the project's passes
   * - R4
     - Idle clock gates leave gated flops in their power-up state through
       reset. From all ones eleven words then leave before the first header.
     - high
     - reset ORed into every gate enable, reset held 8 cycles
     - core_reset, the four-state simulation (``make four-state``), and
       sign-off gatesim (planned)
   * - R5
     - A PHY disable with the FIFO empty at pointer 8 (Gray 1100) zeroes the
       write pointer only. The read side sees eight stale words and the
       contexts stay misaligned for up to a frame.
     - high
     - link-down event holds the read side, drops partials, waits for a mark
     - link, stalls
   * - R6
     - x[256] = 12,000 + j12,000 with x[1,280] = -12,000 - j12,000 gives
       b[256] = 33,941, beyond 16 bits, with no peak to shift by.
     - medium
     - context keeps the peak, radix-2 shift of 0 to 2 bits
     - fullscale
   * - R7
     - With a single output register and a registered ready, each fall of
       ready hands one more word to a register that still holds one.
     - medium
     - two-entry skid buffers on every east port
     - backpressure
   * - R8
     - The flops driving the PHY ``enable`` and ``cfg`` are on the chains, so
       shift toggles them and can leave the PHY enabled with a random setting.
     - medium
     - ``enable`` gated by NOT ``scan_mode`` and the released core reset
     - scan shift simulation (planned)
   * - R9
     - The loop depth was called fixed, but a pass takes 508 cycles plus the
       read-to-write distance, and the 520-cycle budget allows up to 11.
     - medium
     - bound stated, room for one or two more stages
     - placed timing of the loop at SS, run r02 (WNS positive at 1.240 ns)
   * - R10
     - The second antenna of a carrier always waits an engine time (about
       7,490 cycles), so a figure over both fails a limit for an idle engine.
     - medium
     - one-stream figure, contended case printed without a limit
     - latency (``FIGURE latency_cycles`` 3,727 against 3,800), workload
   * - S1
     - Ready falls for one cycle while ``valid`` is high. A register that
       advances on last cycle's ready replaces the word not taken, and repeats
       one when ready returns.
     - high
     - port ready used directly in the output register enable, skid behind
     - backpressure
   * - S2
     - A loss of lock with the enable set, or a short disable, does not reset
       the PHY domain, and the read side waits for a report that never comes.
     - high
     - link state requests the PHY-domain reset until the report arrives
     - link, stalls
   * - S3
     - After a link-down in mid-subframe its last symbol never arrives, so a
       release that waits for it never comes and ``wt_ready`` stays low.
     - high
     - release counts only symbols that can still arrive
     - stalls
   * - S4
     - Symbol 13 is dropped for overrun while symbol 12 of its subframe is
       ready. Releasing on the drop lets the next set overwrite the weights
       that symbol 12 then reads.
     - high
     - a drop frees nothing
     - stalls
   * - S5
     - A set arrives during the readout of its subframe, or not at all. The
       symbol mixes two sets, or silently uses weights two subframes old.
     - medium
     - one complete set chosen at readout start, fallback bit, writes held
     - weights, stalls
   * - S6
     - Ranking by words written since ready ignores prefixes and MBSFN gaps,
       so a stream in a long gap goes first and a nearer deadline overruns.
     - medium
     - rank by samples left before overwrite, lower stream on ties
     - stalls, overrun

Four-stream derivative
----------------------

The plan of the derivative ``pasodoble_feq4`` was reviewed in the same way
before its first full pass. Rows D1 to D4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Only the data path of the 12:1 buffer read was budgeted. The stream
       select (``u_fft.engine_desc`` into ``u_fft.load_word``) limited
       release 1.x (-40.9 ps in r05, +20.0 ps at release). Placed from the
       east edge of a 322 um core, the FFT banks stand 30.8 um from the
       buffer rows instead of 6.6 um, and each select bit now steers a 4:1
       multiplexer.
     - high
     - the engine kept 6.6 um from the rows (``FLOORPLAN_ENGINE_GAP``), the
       added width to the east region; the select read at every stage; a
       registered one-hot select as the RTL fallback, only on a placed report
     - ``make read-paths release=2.0`` in run r25: select +27.8 ps and
       buffer read +493.6 ps placed, +92.9 ps and +338.0 ps routed; sign-off
       setup +16.8 ps in r25
   * - D2
     - A configuration top that instantiates ``pasodoble_feq`` prefixes
       every instance path, so the floorplan finds no weight bank and
       ``get_pins u_phy/word_clk`` matches nothing, which leaves ``phy_clk``
       undefined and the PHY capture unconstrained.
     - medium
     - the top module and every instance path kept, ``STREAMS`` set at
       elaboration (flow parameter, define ``FEQ_STREAMS`` with default 3),
       the cell renamed only in the hand-off views
     - r25's sign-off: sdc passes with no unmatched object and ``phy_clk``
       on ``u_phy/word_clk``, and the PHY interface is timed (setup +3,766.6
       ps); the renamed hand-off views are not built yet
   * - D3
     - The shared scripts hold release 1.x's names and constants (the build
       folder, the 10,140 um2 cell area), so editing them for the derivative
       changes 1.x's stage keys, and a rebuilt 1.0 would no longer be the
       released one, under a hold ECO whose frozen check still passes.
     - medium
     - every shared change a setting whose default gives 1.x's commands; the
       rest in the derivative's own files
     - run r24: release 1.x rebuilt from an empty build at the head; every
       stage key changed, every 1.0 database equals r23's, and sign-off
       passes with the record's 16 figures equal to r22's
   * - D4
     - The derivative's configuration included only the limits, so a
       derivative at release 1.0's +2.76 ps of hold would pass.
     - low
     - goals ``hold_slack_ns`` at least 0.006 and ``setup_slack_ns`` at least
       0.009 in ``signoff/pasodoble_feq4.toml``; the flow's hold repair to
       read hold as sign-off does
     - r25's sign-off goals check, which fails on hold at +2.78 ps (listed
       in ``signoff/pending``); the flow's hold repair is still that of
       release 1.0
