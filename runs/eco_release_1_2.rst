Release 1.2 functional ECO trials
=================================

The functional ECO (plan, Release 1.2 ECO) was run twice on a Release 1.1 build whose final GDS, netlist and power
netlist have the SHA-256 sums of the Release 1.1 record (runs/signoff_release_1_1.rst): the build of 99382f2 and
6d0be8d that was released. Trial 1 used the ECO scripts of ff974f8 and trial 2 those of 0b8b38c, both on eight
threads, with that build's database in place of the start that ``make`` rebuilds from commit e8c6139. Neither is a
one-commit build.

Trial 1
-------

The patch found every net it reads, added the register and eleven gates, and placed them in 22 fill gaps beside their
loads. Timed at SS with the functional constraints, the scan link from the new register into
``u_unit1.rd_stage_odd[251]_reg`` missed hold by 13.9 ps, because the register sits on a ``cfg_clk`` leaf reached at
234 ps and the next register of the chain behind a clock gate at 311 ps. One HB2xp67 mended it to +26.2 ps at SS, and
a second one was needed at FF (+12.4 ps). Both OA21 inputs held at +58.3 and +80.9 ps at SS and +20.3 and +33.4 ps at
FF, with no delay cell. The route ended with no violation in 50 minutes and no DRT-1231 stop, and the first
electrical round found no pin over a limit at SS, TT and FF in either mode.

Sign-off (a plain run, not ``--release``) failed on two faults of the ECO:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 132 s
           error run: yosys exited with 1: .../layout/final.v:368914: ERROR: Cannot add cell
           `\eco_auto_drop_address_high' because a signal with the same name was already created at ...
   FAIL  routing      5 of 6 items passed, 2245 s
           fail opens: 12 of 112001 signal nets open: eco_auto_drop_read_select_n (eco_auto_drop_read_select/Y on
           M1 at 33.059 134.532 um does not reach eco_auto_drop_read_term/A), ...

The patch had named each new net after its driving cell, and a Verilog netlist cannot give a net and a cell one name,
so every check that reads the final netlist failed (equiv, rtl, structure, crossings, frozen, gate simulation, power
and IR drop), as did the own checks' reset-value simulation and scan shift. The twelve nets that the first stage made
had no wires: the incremental global route takes only nets that change in its own session, and the nets had been made
in the session before, so they got no guides and the detailed router passed over them in silence (routing, LVS and
parasitics failed). The other checks passed: lock, rebuilt, design, size, placement, grid, macros, bench (15 of 15),
electrical, corners, slack (36 of 36, setup +7.652 ps, hold +9.955 ps), coverage, mutants (survivor 94, the
``slot_select`` inversion), DRC, exceptions, constrained, clocks, sdc and goals.

The fix gives every new net a ``_net`` suffix, opens each stage's incremental global route before its first edit, and
stops the ECO route on any net of two or more pins without wires.

A ``--only frozen`` run on the patched database of the fixed scripts then failed on its exception list alone:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 305 s
           fail listed: 26 frozen.except names that match no change: eco_auto_drop_*, FILLER_467_382, ...
           note: clock_tree: frozen.except allows 1 changes

New cells and removed fill count as changes of no kept item, so the exceptions now list the new register alone, the
one new sink of the clock tree. Its figures: cells_added 14, cells_removed 0, cells_resized 0, cells_moved 0.

Trial 2
-------

With the scripts of 0b8b38c the patch gave the same cells in the same sites, and again one HB2xp67 on the scan link
at SS and a second at FF. Its first stage routed 36 nets globally, 23 of which had been routed before, and the second
stage two more, the nets of its delay cell. The detailed route ended with no violation in 35 minutes, every net with
wires, and the first electrical round found no pin over a limit.

.. code-block:: text

   eco: u_unit1.rd_stage_odd\[251\]_reg/SI hold 26.2 ps after 1 delay cells HB2xp67_ASAP7_75t_L
   eco: ss worst setup 574.6 ps, hold 26.2 ps through the new cells
   eco: u_unit1.rd_stage_odd\[251\]_reg/SI hold 12.4 ps after 1 delay cells HB2xp67_ASAP7_75t_L
   eco: ff worst setup 756.9 ps, hold 12.4 ps through the new cells
   electrical: round 1, 0 pins over a limit at ss tt ff in both modes

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial 2
   * - Setup at SS, sign-off slack
     - +7.652 ps
     - +7.652 ps
   * - Hold, sign-off slack over all modes and corners
     - +9.955 ps
     - +9.955 ps
   * - One-corner final reports: setup SS, hold SS, hold FF
     - +7.7, +17.5, +10.0 ps
     - +7.7, +17.5, +10.0 ps
   * - ``clk`` latest sink and skew, ``cfg_clk`` latest sink and skew (own check)
     - 342.3, 71.9, 281.0, 6.9 ps
     - 342.3, 71.9, 281.2, 7.0 ps
   * - Standard cells
     - 109,523
     - 109,537
   * - Power, static IR drop (worst rail), clock slew at TT (sign-off)
     - 85.6 mW (Release 1.0 record), 2.01%, 44.2 ps
     - 85.5 mW, 2.01%, 44.1 ps
   * - Frozen figures: added, removed, resized, moved, rerouted
     - not applicable
     - 14, 0, 0, 0, 39

The plain sign-off run (with ``--record``, which wrote runs/signoff.csv, since the bench now gives four more figures)
ended:

.. code-block:: text

   SIGNOFF PASS chalk_csu: 30 passed; not applicable: antenna, levels, faults, record

The own checks passed seven of seven, and CI passed seven of seven steps in 1587 s on a clean clone of e6d5ea0 while
the sign-off run shared the machine. Not run: the ECO from a start that ``make`` rebuilds from e8c6139, and a
``--release`` run.

Start rebuild, through placement
--------------------------------

The start's rebuild was tried as far as placement: commit e8c6139, unpacked by ``git archive`` as the Makefile does,
ran its own ``make place`` on eight threads into a scratch build folder. Its synthesized netlist, bank register plan
(register_sites.csv) and scan chains (scan_chains.txt) are byte-identical to those of the Release 1.1 build that the
trials started from. The clock tree, route, ECO and GDS of the rebuild were not run.
