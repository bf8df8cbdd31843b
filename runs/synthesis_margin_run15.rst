Run 15: a synthesis that works to a margin
==========================================

Run 14 passed sign-off with one of the project's own checks open: the setup
drift from synthesis to the extracted result is 395 ps, and synthesis has no
margin in use. Run 14b found that the area script reads no mapping period,
and run 14c tried the default script with one. Run 15 makes two more
attempts, in trials on two threads against run 14's netlist and its routed
result. Neither was taken into the flow.

The drift
---------

All 92 endpoints of the worst tenth of run 14's drift are write-data pins
of the L1 data macros. Each is launched by u_miss.l2_fill_valid, which
selects the L1 fill data between the fetch response and the L2 line for
the 256 bits written to both L1 data macros, across the die. Synthesis
times them with 481 to 528 ps of slack, and the extracted result with 44 to
86 ps.

::

  synth: 913 of 1000 endpoints, drift median +207.3 ps, worst 10% from +394.7 ps, largest +463.8 ps
  FAIL stage_drift:synth 395 ps needed, 0 ps in use

  class     mean, all  mean, worst tenth  description
  wire          84.9              119.3  wire delay
  buffers      224.3              438.9  repair buffers added after the stage
  cells       -194.4             -203.0  other cells (sizing, load and slew)

The other endpoints drift less but not by enough. Without the L1 data
macros' write-data pins, the worst tenth of the remaining 775 endpoints
starts at +318.5 ps (median +170.5 ps), so a change to the fill path alone
would leave the margin needed above 300 ps.

For synthesis to carry a margin that covers this, the synthesized netlist
must meet the period less about 400 ps, or 509 ps, on the paths that
synthesis can see.

Run 15a: ABC given the required time
------------------------------------

The area script was written again with the required time on mapping and on
both sizing steps (``map -D 509 -B 0.9``, ``upsize -c -D 509``,
``dnsize -c -D 509``), with everything else as in run 14. ABC maps each unit
in a run of its own (12 runs). Six of them reported at mapping that the
target could not be met, and nine skipped upsizing because their delay after
buffering was already under 509 ps by ABC's estimate, which counts no wires.
The largest delays at the end were 535 and 544 ps.

::

  ABC: Cannot meet the target required times (509.00). Continue anyway.
  ABC: Current delay (402.26 ps) does not exceed the target delay (509.00 ps). Upsizing is not performed.

.. list-table::
   :header-rows: 1

   * - Synthesis, timed with ideal clocks and no wires
     - Run 14
     - Run 15a
   * - cells (macros excluded)
     - 50,492
     - 49,807
   * - chip area, macros included (um2)
     - 19,050
     - 18,938
   * - worst slack (ps)
     - -1,239.7
     - -1,239.7
   * - endpoints under 400 ps of slack
     - 3,165
     - 3,513

With a required time, the sizing steps stop at the target, so the netlist is
smaller and slower than the area script's, which sizes for the least delay.
A required time therefore gives synthesis no margin that the area script
lacks. The worst slack belongs to unbuffered nets of high fanout between
units, which the floorplan's repair sizes before placement.

Run 15b: the synthesized netlist repaired to the margin
-------------------------------------------------------

The floorplan stage repairs the synthesized netlist with no wires and ideal
clocks, as synthesis times it, to the flow's setup margin. Run 14's
synthesized netlist was repaired in the same way to a margin of 400 ps,
with the floorplan's moves (unbuffer, sizeup, swap, vt_swap) and then with
every move of the repair.

.. list-table::
   :header-rows: 1

   * - Repair at a 400 ps margin, no wires
     - Floorplan's moves
     - Every move
   * - worst slack (ps)
     - +117.2
     - +260.2
   * - endpoints under 400 ps of slack
     - 2,740
     - 2,333
   * - cells resized, buffers, clones
     - 1,516, 0, 0
     - 2,446, 5, 49
   * - SLVT cells
     - 1,002
     - 2,090

The same repair at 450 ps stopped at +117.2 ps too. The last endpoint
reported was u_miss.entry_state[14][1], the state of a miss entry decoded
from the fetch response and the entry tables. The logic of 2,333 endpoints
needs more than 509 ps with no wires, so no synthesis stage in this flow can
carry a margin of the drift's size.

Outcome
-------

Run 14b showed that the area script reads no mapping period. Three
attempts have then missed the synthesis margin: the default script with a
period (14c), a required time written into the area script (15a), and a
repair to the margin on the synthesized netlist (15b). The drift stays in the pending list with run
14's figure of 395 ps. Its cause is the wire and the repair buffers of the
fill paths that cross the die, which synthesis does not see. Those paths
are timed with their wires from placement on, whose margin covers the drift
from there (65 of 125 ps in run 14).

Not run: placement or routing of either trial, since neither changed what
placement starts from in a way that could close the margin.
