Register names in synthesis
===========================

The RTL comparison of run 11 failed because the flops of the miss entries'
arrays carried names that no RTL register has. The change below keeps the
RTL names. It was run from synthesis to placement at commit 4c4631d on one
thread, and the RTL comparison, the equivalence check and the structure check
were run on its synthesized and placed netlists, with the placement, floorplan
and early sign-off checks on the placed database. No clock tree, route or full
sign-off run has been made with it.

Cause
-----

The miss entries' fields (entry_state, entry_count, entry_root and nine more)
are unpacked arrays of 16 words. The memory pass inside synth merges the
write ports of neighbouring entries and widens each array to two words of
eight entries, so memory_map named the flops of entry_count as
entry_count[0][0] to entry_count[1][167]. The comparison reads the RTL with
memory_map alone and pairs registers by name, so it expects
entry_count[0][0] to entry_count[15][20].

::

  run 11, sign-off on the final netlist
    FAIL  registers  863 of 6489 registers' next states differ from the RTL
    FAIL  macros     4 of 1816 macro inputs differ from the RTL: u_l1.u_tag_way1.u_macro/ce_in, ...
    note: 2462 registers of the RTL have no partner: u_miss.entry_tag[2][6], ...
    note: 2379 registers of the final netlist have no partner: u_miss.entry_count[0][100], ...

The registers and macro enables fed by the unpartnered flops, in u_miss, u_l1
and u_split, could then not be proved.

Change
------

The synthesis script maps the arrays of the modules that have them before
synth, with the memory pass run without widening and without merging read
registers. Each word then becomes flops named after the array and its entry,
and synth finds no array left to widen. The counters of the register block
(u_csr.u_core.counter, 13 words) are mapped the same way, under the same
names as before. The read of words 13 to 15 of that array, which the address
decode never selects, is left undriven by memory_map, and synth's check
prints a warning for each of its 96 bits. The netlist check at the end of
synthesis reports no problem.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Commit 4c4631d
   * - RTL comparison, registers
     - 863 of 6,489 differ, 70 undecided
     - 8,870 of 8,874 proved, 4 on random runs
   * - RTL registers with no partner
     - 2,462
     - 0
   * - netlist registers with no partner
     - 2,379
     - 0
   * - RTL comparison, macro inputs
     - 4 of 1,816 differ
     - 1,816 of 1,816 proved
   * - random runs of 20,000 cycles
     - \-
     - 64, 0 differences
   * - synthesized cells
     - 50,192
     - 50,614
   * - synthesized area, cells and macros (um2)
     - 18,997.9
     - 19,025.9
   * - flops, clock gates
     - 8,863, 70
     - 8,863, 70
   * - flops swapped to scan flops, kept
     - 8,859, 4
     - 8,859, 4
   * - scan chain lengths
     - 15 of 584 to 586, one of 85
     - 15 of 584 to 586, one of 85
   * - clock gate copies after the split
     - 606
     - 588
   * - placed design area (um2)
     - 20,104
     - 20,133
   * - setup WNS at placement (ps)
     - +17.2
     - +32.9
   * - hold WNS at placement, fast (ps)
     - -12.2
     - -10.6

Run 11's comparison is that of its sign-off run on the final netlist. The new
figures are the same on the synthesized netlist and on the placed one, whose
equivalence check with the synthesized netlist proved all 8,863 registers.
The four registers left to the random runs are bit 4 of 5-bit entry indices
(u_l1.read_entry[4], u_l1.result_entry[4], u_split.lookup_entry[4],
u_split.source_entry[4]).

On the placed database the structure check, the placement checks in both
modes, the floorplan check with its five planted faults and the early
sign-off run (sdc, constrained, exceptions, placement) passed. The scan
stitch put all 8,859 scan flops on the 16 chains.

Synthesis gives 422 more cells (0.8%) and 28 um2 more area. Only the miss
entries' flops were renamed, yet units without arrays changed by up to 242
cells (u_l2). The new cells shift yosys's generated names, and with them the
order in which ABC sees the same logic. A probe synthesis ran the memory pass
on a saved copy and restored the design, so that only the names moved. It
gave exactly the new counts of u_l1, u_l2 and u_split and 50,296 cells in
all, so mapping the arrays word by word costs about 320 cells, 297 of them
in u_miss. The 70 clock gates drive 6,814 registers, with the same counts
gate for gate as in run 11.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, run 11
     - Cells, commit 4c4631d
   * - u_csr
     - 6,109
     - 6,095
   * - u_desc
     - 5,660
     - 5,681
   * - u_l1
     - 4,072
     - 3,933
   * - u_l2
     - 8,430
     - 8,672
   * - u_merge
     - 6,584
     - 6,582
   * - u_miss
     - 15,163
     - 15,418
   * - u_req_in
     - 1,024
     - 1,024
   * - u_seg_out
     - 584
     - 584
   * - u_split
     - 2,556
     - 2,615
   * - top level
     - 18
     - 18

Placement ran on one thread and run 11 on eight, so the placement figures
do not compare the change alone.

Not checked
-----------

The clock tree, routing, the bench on the new netlists and a full sign-off
run were not run with this change. The pending rows of the RTL comparison
stay until a full run on this synthesis passes it.
