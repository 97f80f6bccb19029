Placement that repeats
======================

Builds of the Release 1.1 flow at eight threads did not all give the same layout. This record finds the step that
decides the branch and shows the fix. The inputs are two full builds of commit e8c6139 made on 2026-12-22: the start
of the Release 1.2 build of cf1cbbf (the record's branch) and the start of the 0285b40 build (the other branch). Their
placement scripts equal the current ones apart from the spare cell stage.

Every database was written out by ``scripts/dump_database.py``, which lists in database order every instance
(name, master, location, orientation, status), every net with its pins in order, and the block properties.

First difference
----------------

The two builds' databases from ``1_floorplan.odb`` to ``3_5_stitched.odb`` are equal byte for byte, and so are
their dumps, ``register_sites.csv`` and ``scan_chains.txt``. The order of instances and nets, their connections and
properties are therefore the same in both. ``3_place.odb`` is the first database that differs, in one line of the
dump: ``u_sequencer.retire_address[3]_reg`` stands at the same site, R180 in one build and MX in the other.

The README of Release 1.2 gave the two branches' mirroring lines the wrong way round. The record's branch is
"Mirrored 30528 instances" with 861,432.3 um after mirroring, and the other branch is 30529 with 861,432.5 um.

Runs on one input
-----------------

Each row ran on a copy of the record build's ``3_5_stitched.odb``. A dump is named by the first 8 hex digits of its
sha256.

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - Run
     - Runs
     - Result
   * - ``flow/detail_place.tcl`` as committed, eight threads
     - 3
     - two 9342ec2b (other branch), one d174e648 (record)
   * - The same, with the database also written after ``detailed_placement``
     - 4
     - the legalized database equal in all four (b90699f1); the final one split two and two
   * - The same, with one thread for ``optimize_mirroring`` only
     - 5
     - three other branch, two record
   * - ``optimize_mirroring`` alone, read from the legalized database in a fresh session, eight threads
     - 16
     - all equal (6 of them with address randomization off)
   * - The whole stage on one thread
     - 4
     - all d174e648, the record's
   * - The Python stages (scan swap, bank registers, reset copies, stitching) under PYTHONHASHSEED 1 and 2
     - 2 each
     - equal dumps, equal to the record
   * - Global placement, eight threads
     - 3
     - all equal to the record (5821dc27)

The mirroring step is greedy: it keeps a flip only where the cell's nets get shorter at that moment, so whether
this flop is flipped depends on the order in which it and a neighbour are visited. On equal input the order differs
only after the repair commands of the same session ran on eight threads, so the order comes from the session's
memory, not from the database. The OpenROAD source is not on the machine, so this explanation was not confirmed
in the code.

Fix
---

``flow/detail_place.tcl`` now sets one thread for its whole session. Through make on the same input, four runs gave
dump d174e648 and a database byte for byte equal to the record's ``3_place.odb`` (runs of 64 to 70 s, against 59 to
86 s on eight threads on the loaded machine). The other stages keep eight threads.

The tree stage, ``flow/cts.tcl`` at eight threads, was then run twice on one ``3_place.odb`` of the Release 1.3 RTL
(the trial build of the SRAM clock gates): the two ``4_cts.odb`` files are equal byte for byte, and so are their dumps
and stage reports. The builds from an empty folder are in the Release 1.3 record.

Release 1.4: the one-thread stage split again
---------------------------------------------

On 2026-12-24 the stage gave three different ``3_place.odb`` files from one ``3_5_stitched.odb`` (equal by md5 in
every build of the Release 1.4 RTL since b8ac485), with the whole stage on one thread as above:

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - Run
     - Runs
     - Result
   * - Second Release 1.4 build (8a5e571) and a clean build of 1d9440f, through make
     - 2
     - "Mirrored 32009 instances", both ``3_place.odb`` equal (md5 4d260bab)
   * - Clean build of 871d639 for a release run, through make
     - 1
     - 32008 instances, md5 398915af
   * - ``flow/detail_place.tcl`` of 871d639 by hand on the second build's stitched database, two of them with
       address randomization off (``setarch -R``)
     - 4
     - 32008 instances, all four equal (md5 dd06950e), each apart from 398915af in the orientation of two flops of the
       output buffer at the same sites

The dumps of the three results differ only in flop orientations. The legalized database is not written by that
stage, so where the split starts was not seen directly, but the earlier runs above found it in the mirroring step.

Fix: ``flow/detail_place.tcl`` now ends with the legalized database, ``3_6_legal.odb``, and
``flow/mirror_place.tcl`` reads it in a session of its own, runs ``optimize_mirroring`` and writes ``3_place.odb``
with the stage's report. Four runs by hand of both sessions on the second build's stitched database, side by side on
a loaded machine, gave the same ``3_6_legal.odb`` and the same ``3_place.odb`` (md5 398915af, the release run's).
No build has been made with the split yet.
