The kit's extra DRC rules
=========================

Routine sign-off runs check the GDS with the kit's main rules (591 rules
and the density deck). The extra rules add 272 more, most of them front-end
rules run flat on one core, and take most of the deck time on this die. A
release run of over 10,000 cells leaves them out too. They are run on
their own, outside CI, with the same configuration and the rule set chosen
by a variable::

    signoff run signoff/neva_fep.toml -D decks=full --only drc -j 4 \
        --out build/signoff/drc_full

The first attempt, in the first sign-off run, was stopped after 70 minutes
in the extra rules. By then it had found three Metal1 fill spacing markers
(M1Fil.b) in the project's own row fill, which was changed in the next run
(record Sign-off runs).

Runs to the end
---------------

.. list-table::
   :header-rows: 1

   * - GDS
     - Cores
     - Time
     - Rules
     - Markers counted
     - Not counted
   * - layout of commit a82309f (before the spare cells), sha256
       0e4475f418e5eb43…
     - 6
     - 3,484 s
     - 863 and density
     - 0
     - 852 Pad.fR markers where a bond pad meets its I/O cell
   * - release layout (commit 534a364 and later, ``final.def`` sha256
       6aaf545d…)
     - 4
     - 3,661 s
     - 863 and density
     - 0
     - 852 Pad.fR markers where a bond pad meets its I/O cell
   * - release 1.1 layout (commit 6227c9a and later, ``final.def`` sha256
       a92d3db4…)
     - 4
     - 4,252 s
     - 863 and density
     - 0
     - 852 Pad.fR markers where a bond pad meets its I/O cell
   * - release 2.0 layout (commit d61763e and later, ``final.def`` sha256
       7a0b1023…, GDS 35e58d7b…)
     - 4
     - 3,693 s
     - 863 and density
     - 0
     - 852 Pad.fR markers where a bond pad meets its I/O cell
   * - release 2.1 layout (commit 00c8719 and later, ``final.def`` sha256
       5c69589a…, GDS 2e4b013a…)
     - 3
     - 4,224 s
     - 863 and density
     - 0
     - 852 Pad.fR markers where a bond pad meets its I/O cell
   * - release 2.2 layout (commit afc6016, ``final.def`` sha256
       49d6440b…, GDS 7a5a551e…)
     - 4
     - 5,831 s
     - 863 and density
     - 0
     - 852 Pad.fR markers where a bond pad meets its I/O cell
   * - release 2.3 layout (commit bf4d86b, ``final.def`` sha256
       95804de7…, GDS d122f6f4…)
     - 4
     - 6,125 s
     - 863 and density
     - 0
     - 852 Pad.fR markers where a bond pad meets its I/O cell

All seven runs read the GDS against the database first (0 shapes missing, 0
cells differ). The Pad.fR markers lie inside the kit's pad and bond pad
cells, which sign-off notes and does not count. The front-end part of the
extra rules (wells, active, poly, implants and their fill) ran for 53
minutes on one core, and every other part was done 29 minutes into the
run.

The second run read the GDS built from the layout of commit 534a364 in a
development folder, on 4 cores from 20:21 to 21:22 UTC. The clean builds of
commit 7ad28d8 (the recorded run) and c2471d0 (the release run) gave the
same ``final.def`` byte for byte, and their GDS files equal the checked one
record by record once the time stamps of the library and cell headers are
left out (``scripts/gds_compare.py``, which reports DIFFERENT for the
layouts before and after the extraction change).

The 1.1 run used the 1.1 configuration with the full rule set::

    signoff run signoff/neva_fep_eco.toml -D decks=full --only drc \
        --out build/signoff/drc_full_eco

It ran from 01:22 to 02:33 UTC while the recorded 1.1 sign-off and a clean
build ran beside it, which explains the longer time. Its GDS was built in
the development folder from the ECO scripts as committed in 163e56b. The
clean build of commit 6227c9a gave the same ``final.def`` and a GDS equal to
the checked one record by record, time stamps aside
(``scripts/gds_compare.py``).

The 2.0 run used the 2.0 configuration::

    signoff run signoff/neva_fep2.toml -D decks=full --only drc -j 4 \
        --out build/signoff/drc_full

It ran from 07:22 to 08:24 UTC on the GDS of the recorded 2.0 sign-off run,
with that run and a clean build beside it. The clean build of the release
commit b508794 gave the same ``final.def`` and a GDS equal to the checked
one record by record, time stamps aside (``scripts/gds_compare.py``).

The stricter antenna deck (``make check-antenna-strict``, the kit's deck
with the edits of ``scripts/antenna_strict.py``, 4 threads) ran on the same
2.0 GDS from 07:57 to 08:30 UTC and found 0 markers in all 31 rule
categories.

The 2.1 run used the same command on 3 cores, from 14:06 to 15:16 UTC, on
the GDS of the main build that the recorded 2.1 runs of commit d95673e
signed off, with those runs and a rebuild of release 2.0 beside it.

The stricter antenna deck (``make check-antenna-strict``, 4 threads) ran
on the same 2.1 GDS from 15:07 to 15:46 UTC and found 0 markers in all 31
rule categories. The release run's fresh clone of commit 405a8c6 built the
same ``final.def`` and a GDS equal to the checked one record by record,
time stamps aside (``scripts/gds_compare.py``).

The 2.2 run used the same command on 4 cores, from 22:59 UTC on 27
December to 00:36 UTC, on the GDS of the fresh clone of commit afc6016
that the recorded 2.2 runs signed off, with those runs, their own checks
and CI beside it, which explains the longer time. The front-end part took
most of it on one core.

The stricter antenna deck (``make check-antenna-strict``, 6 threads) ran
on the same 2.2 GDS from 22:59 to 23:51 UTC and found 0 markers.

The 2.3 run used the same command on 4 cores, from 02:32 to 04:15 UTC on
28 December, on the GDS of the fresh clone of commit bf4d86b that the
recorded 2.3 runs signed off, with those runs and CI beside it.

The stricter antenna deck (``make check-antenna-strict``, 4 threads) ran
on the same 2.3 GDS from 02:32 to 03:32 UTC and found 0 markers.
