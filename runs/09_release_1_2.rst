Release 1.2
===========

Release 1.2 gives 3, 5 and 6 lanes mappings of their own and leaves the four-lane block exactly as
released. The relaxation engine takes the stream sweep at those counts (specification, Other lane
counts), and at 2 and 4 lanes the band sweep as before. The runs below were made in a fresh clone
of 7cf60bc beside the project's lock, with an empty build folder.

Cause
-----

The specification bounds an iteration at ``2048 / LANES + 16`` cycles at every count from 2 to 6.
Release 1.1 met it at 2 and 4 lanes only: 3 lanes ran as 2 (1,036 cycles against 698.7), and 5
and 6 as 4 (524 against 425.6 and 357.3). At 5 and 6 lanes the band sweep cannot go faster, since
it would ask 1.25 and 1.5 accesses per cycle of every memory.

Change
------

- ``rtl/fb_relax_stream.sv``: the stream sweep, instantiated by ``fb_relax`` at 3, 5 and 6
  lanes. At those counts the band sweep's lanes and gated register banks are left out by their
  loop bounds, so that the four-lane elaboration does not change.
- ``tests/relax_lanes_tb.sv`` with ``make relax_lanes`` and ``make relax_lanes_bad``, the sign-off
  configuration ``signoff/flameback_hdr_lanes.toml`` with ``make lanes_signoff``, the trial
  layouts (``make trial``), and ``make release_netlist``, which ``make signoff`` now runs.
- The row ``lanes`` of ``signoff/pending`` is removed.

Runs
----

``make -j3 signoff NUM_THREADS=8`` in the fresh clone, 109 minutes (excerpts in
``runs/excerpts_1_2_7cf60bc.txt``):

- Release 1.0: SIGNOFF PASS, 29 checks, the record among them (21 of 21 figures equal to those
  recorded). Own measurements 6 of 6, view check 4 of 4, and its bad case fails 4 of 4.
- ``release_netlist``: the four-lane netlist equals that of 19d0340 (401,519 lines).
- ECO configuration (release 1.1): SIGNOFF PASS, 30 checks, frozen 7 of 7, goals 9 of 9 and the
  record 21 of 21 among them. View check 4 of 4 and its bad case fails 4 of 4. Port traces: 0 of
  12 runs differ from 1.0, and the window memory clock check holds in each.
- Own measurements of 1.1: 5 of 6. The partial-load target of 1.1 (55%) fails at 58.3%, as
  listed (``eco_power``), so ``make signoff`` exits non-zero on that alone.

``signoff run signoff/flameback_hdr.toml --release -j 8`` and then ``signoff run
signoff/flameback_hdr_eco.toml --release -j 8`` on the same build: SIGNOFF PASS with 29 and 30
checks, each with the record 21 of 21 and nothing open. The recorded figures of both four-lane
layouts are therefore unchanged, and ``runs/signoff.csv`` was not rewritten.

::

    SIGNOFF PASS flameback_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS release_netlist: the four-lane netlist equals that of 19d0340 (401519 lines, sha256 3d31fbf0bc00)
    SIGNOFF PASS flameback_hdr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    port_traces: 0 of 12 runs differ, 0 benches failed
    FAIL partial: 58.3% of full load, 58.3% to 58.3% over 3 seed(s) (at most 55% with every seed), missed with seed 1, 2, 3

Lane counts
-----------

====================================  =========  =========  =========  =========  =========
figure                                2 lanes    3 lanes    4 lanes    5 lanes    6 lanes
====================================  =========  =========  =========  =========  =========
iteration (cycles)                    1,036      696        524        425        356
limit (cycles)                        1,040      698.7      528        425.6      357.3
locked bench, twelve runs             pass       pass       pass       pass       pass
sign-off function checks              not run    pass       signed     pass       pass
update latency (cycles, at most 16)   not run    14         12         16         15
====================================  =========  =========  =========  =========  =========

The bench rows are from ``make lanes LANES_LIST="2 3 5 6"`` in the fresh clone, where all 48 runs passed, and the four-lane row from the sign-off's bench.
The function checks at 3, 5 and 6 lanes (design, bench, coverage, mutants) are from ``make
lanes_signoff`` at 7fe1c13 (verification, Other lane counts), and the update latency from ``make
relax_lanes``. The trial layouts at 6 and 3 lanes are in the run record Trial layouts at 6 and 3
lanes.

CI
--

``.ci/run`` in a fresh clone of 7cf60bc with an empty HOME passed all 22 of its steps in 340 s.

Not checked
-----------

- No count other than 4 was routed or signed off as a layout, and power was measured at 4 lanes
  only.
- The scan-stitched netlist of the 6-lane trial was not proved equal to its RTL (undecided), and
  the 3-lane trial missed timing after placement on one seeding path, which its clock tree's
  repair closed.
