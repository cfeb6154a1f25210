=========================================
r12: the ECO's route retried in a session
=========================================

Detailed routing in an ECO stage can stop with DRT-1231 (a pin with no
access point) on a net that the ECO did not touch. Until now the ECO script
routed again in the same session, which did not converge in a trial on r08
(runs/r10). The route is now ``flow/eco_route.tcl``: the ECO session sources
it for the first attempt; where that stops on DRT-1231 it lists the stopping
cells in ``build/flow/<stage>_cleared.txt`` and ends with status 3, and
``flow/flow.mk`` runs it again in a session of its own, up to three times,
on the placed ECO database with the wires of every listed cell's nets
destroyed.

Run r12 was ``make gds`` with this flow from a copy of r11's build, so that
only the ECO stages and those after them ran again, on eight threads. The
first attempt routed as before in each mode, and the func ECO's database was
byte for byte r11's (MD5 ac98c313a89e2f8a9aadd2399ecddf1e), with the same
router counts (1,682, 90, 63, 0 violations). The func ECO ran before one
later change, to the retry branch alone (a listed cell whose name has
unescaped brackets is found too); the shift ECO and the later stages ran
with the script as committed. The ECO database, both Vt swap databases, the
final database and netlist were byte for byte r11's, and the GDS differed
only in its time stamps (KLayout's layout comparison found them identical),
so sign-off's inputs are r11's.

``signoff run signoff/pasodoble_feq.toml`` on r12's build at commit 10e06e5
(six jobs, 28 minutes) ended ``SIGNOFF PASS pasodoble_feq: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. Its record check
passed 18 of 18 items against ``runs/signoff.csv`` from r11, and every
figure equalled r11's.

The retry branch was run once by hand, on four threads, on r11's placed func
ECO database with one cell listed (``u_eq.u_buffer.entry[3][32]``, the cell
at which the r08 trial had stopped): its five nets, one of them a clock
leaf, lost their wires, and the route ended with no violation (1,694, 90, 63,
0) and status 0. The branch that ends an attempt with status 3 has not met
DRT-1231 in a run of this flow, so it has not been seen to run.
