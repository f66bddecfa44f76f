Earlier releases rebuilt
========================

Releases 1.0, 1.1, 2.0, 2.1, 2.1.1 and 2.1.2 stay buildable from their release
commits.
``make release-build VERSION=1.1`` exports commit 172f076 with ``git
archive`` into ``build/release-1.1/src``, runs ``make`` there with a build
folder of its own, and compares every ``final.def`` that
``make/releases.txt`` lists for the release with its recorded sha256.
Release 1.1 builds the 1.0 layout first as the base of its ECO, so one run
checks both. ``RELEASE_SIGNOFF=1``
also runs the release's own ``make signoff`` there. The target is not part
of CI, since it takes about 40 minutes.

Release 1.1, commit 172f076
---------------------------

Run with the target of commit ef8be13 (``make release-build
VERSION=1.1 RELEASE_THREADS=8``, the thread count of the release build),
from 05:11 to 05:52 UTC, while other runs shared the machine:

.. code-block:: text

   make start 2026-12-26 05:11:21
   make end 2026-12-26 05:52:00
   release 1.1 commit 172f076: layout/final.def 6aaf545d7bc1ff8e4cd64ffd4a366342d9a3b1592b9fae39b3f2fdc309ea4339 equal
   release 1.1 commit 172f076: eco/layout/final.def a92d3db471441006075c2709d7f7c5dbc7214c7238856681dafceb40fafd18f0 equal

Both layouts equal the released ones byte for byte. The release's sign-off
was not run again here (``RELEASE_SIGNOFF`` was 0); its release run is in
the run record Sign-off runs, section Release 1.1.

Release 1.0, commit c2471d0
---------------------------

Not run on its own commit. Its layout is the base that the 1.1 run above
rebuilt and checked.

Release 2.0, commit b508794
---------------------------

Listed in ``make/releases.txt`` with the ``final.def`` sha256 of its
release run, a fresh clone built with ``make`` (run record Sign-off runs,
section Release 2.0). ``make release-build VERSION=2.0`` ran with the target
of commit d95673e (``RELEASE_THREADS`` at its default of 8) from 14:05 to
14:30 UTC, while the recorded 2.1 sign-off ran beside it:

.. code-block:: text

   make start 2026-12-26 14:05:33
   make end 2026-12-26 14:29:37
   release 2.0 commit b508794: layout/final.def 7a0b1023c5000a9adf33118c09d59c574ef86532d50dbc51caf76327d2386a68 equal

The 2.0 layout is rebuilt byte for byte from its release commit, with its
own flow and the tools installed today.

Release 2.1, commit 405a8c6
---------------------------

Listed in ``make/releases.txt`` with the ``final.def`` sha256 of its
release run, a fresh clone built with ``make`` (run record Sign-off runs,
section Release 2.1). ``make release-build VERSION=2.1`` ran with the
target of commit 65c0b95 (``RELEASE_THREADS`` at its default of 8) from
19:35 to 19:59 UTC, while the views and own checks of 2.1.1 ran beside it:

.. code-block:: text

   make start 2026-12-26 19:35:14
   make end 2026-12-26 19:58:47
   release 2.1 commit 405a8c6: layout/final.def 5c69589aa1b2bcc3f6c91cb5d7f0f8ee3dc575cdbfabb862af1abf753eb40a53 equal

Release 2.1.1 has the same ``final.def``, so 2.1 and 2.1.1 differ only in
their hand-off views and checks.

Release 2.1.1, commit 9c1e2a3
-----------------------------

Listed in ``make/releases.txt`` with the ``final.def`` of 2.1 (run record
Sign-off runs, section Release 2.1.1). ``make release-build
VERSION=2.1.1`` ran with the target of commit 6abaadf (8 threads) from
21:47 to 22:08 UTC, while CI ran beside it:

.. code-block:: text

   make start 2026-12-26 21:47:24
   make end 2026-12-26 22:08:21
   release 2.1.1 commit 9c1e2a3: layout/final.def 5c69589aa1b2bcc3f6c91cb5d7f0f8ee3dc575cdbfabb862af1abf753eb40a53 equal

It ran again with the target of commit 0ed8db4 (8 threads) from 01:39 to
02:00 UTC on 27 December, while the timed scan runs and the power runs of
release 2.1.2 ran beside it, and gave the same ``final.def``:

.. code-block:: text

   make start 2026-12-27 01:39:46
   make end 2026-12-27 01:59:58
   release 2.1.1 commit 9c1e2a3: layout/final.def 5c69589aa1b2bcc3f6c91cb5d7f0f8ee3dc575cdbfabb862af1abf753eb40a53 equal

Release 2.1.2, commit ed27e8c
-----------------------------

Listed in ``make/releases.txt`` with the ``final.def`` of 2.1, which its
release run built from a fresh clone (run record Sign-off runs, section
Release 2.1.2). Releases 2.1, 2.1.1 and 2.1.2 share the layout and differ
in their views and checks. ``make release-build VERSION=2.1.2`` ran with
the target of commit cb9eabc (8 threads) from 04:57 to 05:20 UTC on 27
December, while CI ran beside it, and rebuilt the same ``final.def``:

.. code-block:: text

   make start 2026-12-27 04:57:17
   make end 2026-12-27 05:20:28
   release 2.1.2 commit ed27e8c: layout/final.def 5c69589aa1b2bcc3f6c91cb5d7f0f8ee3dc575cdbfabb862af1abf753eb40a53 equal
