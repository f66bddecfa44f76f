Release 2.3: hot-pixel entry as one word, checks held off after shift
=====================================================================

Release 2.3 mends one processing fault of every earlier release, a
hot-pixel entry rewritten while in use that masks a pixel neither word
names, and holds the simulation checks of the lane and of ``evt_tx`` off
wherever the state can come from scan shift. The RTL changes are commits
1c77e08 and 9089c0b, and the layout is a full run of the flow in the
floorplan of 2.1 with the flow and settings of 2.2, made with ``make`` at
eight threads in a fresh clone of commit bf4d86b (``final.def``
95804de7…, ``final.v`` 95bf7ac7…). The later commits up to the sign-off
change benches, checks' data and documents only, and ``make`` at commit
2a5f8e8 rebuilt nothing but the pad list and scan description views.
Unless a row names another run, the figures are from that layout and its
recorded sign-off (run record Sign-off runs, section Release 2.3, recorded
runs).

Hot-pixel entry rewritten in use
--------------------------------

``regs`` registered each entry's position match (``hot_match``) and, one
cycle later, decoded it with the channel of the entry as it stood then.
When SPI wrote a new word into a valid entry in the cycle in which the old
word matched the current position, the match of the old word met the
channel of the new one, and ``hot`` masked the new channel at the old
entry's row and column, a pixel that neither word names. The interface had
described that outcome as allowed. The channel is now decoded in the cycle
of the match, from the same value of the entry, into ``hot_found``, which
``hot`` follows one cycle later, so the latency to ``hot`` stays at two
cycles and the compare has 8 registers where it had 16.

The regs bench (verification plan, section Regs bench) moves a valid entry
to another channel and place with the write landing at each of 40 cycles
around the arrival at the old entry's pixel and 40 around the departure
from it, in the field case (channel 6 at row 5, column 3 to channel 4 at
row 7, column 3), its reverse and three random pairs both ways. With the
compare of 2.2 (``make regs-bench-fault``) every run failed at 298 or 300
of its 640 offsets::

    REGS FAIL 206466.9 ns: channel 4 masked at row 5 column 3, which no entry names (entry 15 to channel 4 row 7 column 3 at +1 from entering the old pixel)
    REGS FAIL 212273.9 ns: channel 4 masked at row 5 column 3, which no entry names (entry 15 to channel 4 row 7 column 3 at +2 from entering the old pixel)

and with the new compare all four runs pass with no miss at any offset.
The Shared resources row of the interface no longer allows the mixed
outcome.

Checks in capture cycles
------------------------

Release 2.2 held the lane's two schedule checks off while ``scan_en`` was
1. A capture cycle, with ``scan_en`` at 0 for one edge between shifts, is
legal, but the checks then ran on the state that shift had left and
stopped Verilator runs. The check of ``evt_tx`` had the same cause. Both
now keep a simulation-only flag, outside synthesis, that is set at any clk
edge with ``scan_en`` at 1 and cleared by the reset of the checked
registers, and check only while it is clear. No netlist changes, and the
synthesized netlist has no trace of the flag.

The lane bench's scan phase became six scan tests of 100 to 1,000 shift
cycles with one to four one-edge captures between shorter shifts. On the
lane of 2.2 (``make lane-bench-capture-fault``) 200 of 200 seeds stopped
at a capture edge, 181 on "pixel mark before the previous pixel is
finished" and 19 on "event found while the previous one is pending"::

    [569340600000] %Error: lane.sv:911: Assertion failed in lane_tb.dut: lane 1: pixel mark before the previous pixel is finished

The new unit bench of ``evt_tx`` (verification plan, section Event
transmitter bench) takes 24 such scan tests a run, and on the ``evt_tx``
of 2.2 999 of 1,000 seeds stopped at a capture::

    [9795900000] %Error: evt_tx.sv:291: Assertion failed in evt_tx_tb.dut: evt_tx: packet word not fetched in time

With the captures taken out, both old copies pass (the lane bench of
2.2, seeds 1 to 5, and the ``evt_tx`` bench, seeds 1 to 4), so the
captures are what the checks stopped on. Both benches pass with the
mended RTL (40 lane seeds, 300 ``evt_tx`` seeds). The top-level
testbench is locked and still asserts a reset before ``scan_en`` falls.

Equivalence with releases 1.1 and 2.0
-------------------------------------

With the golden-side patches of 2.2, the ``releases`` job against 2.0
ends without an answer, since the 16 ``hot_match`` registers find no
partner. Each patch now carries the hot-pixel compare as well, in the
RTL's code and names, and all three jobs of both runs end equal with
7,221 registers paired (24 and 18 s). Both fault twins still end not
equivalent. The runs thus prove everything but the three function
changes, which the benches test.

Layout
------

The layout is a full run of the flow of 2.2, with no change to the flow,
the constraints or the settings, and needed no fix:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (``final.def`` 49d6440b)
     - 2.3 (``final.def`` 95804de7)
   * - flow setup slack, slow, 140 MHz (ns)
     - +0.153
     - +0.148
   * - flow hold slack, fast (ns)
     - +0.144
     - +0.143
   * - global route overflow
     - 4 edges
     - 1 edge
   * - router DRC
     - 0
     - 0
   * - cell area, routed (um2)
     - 1,862,190
     - 1,868,116
   * - scan flops, chain lengths
     - 7,195, 899 or 900
     - 7,187, 898 or 899
   * - SRAM clock offsets, routed, slow corner (ns)
     - 0.543 to 0.834
     - 0.499 to 0.945 (planned 0.45 to 0.65)

Before the full sign-off, ``signoff run signoff/neva_fep2.toml --only
slack,electrical`` on this layout passed (setup +1.550 ns, hold +0.123 ns).
The flow read +0.148 ns at 140 MHz with its nominal extraction, and
sign-off +0.132 ns on the lane arithmetic (``corrected`` of lane 1 from
``stage_channel``), where for 2.2 the flow had read less than sign-off
(+0.153 against +0.172 ns). At 115 MHz the worst path is now the ADC
input ``adc_data[9]`` at +1.550 ns, whose budget does not scale with
``clk``.

No ECO script or metal change of an earlier layout is needed by this one.
The scripts and patches of the metal-only change of release 1.1 are kept
in ``eco/`` and ``tools/eco_*.mk``, as they are at commit 172f076, where
they run (``make release-build VERSION=1.1``). Nothing at this commit
includes them.

Not checked
-----------

- The timed runs of the fast corner read the max values of the fast SDF
  until commit 5b172c5, in the recorded run of 2.3 as in those of 2.1.2
  and 2.2. The runs of 5b172c5 read its min values (run record Sign-off
  runs, section Release 2.3, recorded runs).
- No release run of 2.3 (``--release`` from a fresh clone against the
  recorded figures) has been made.
- The interface's window for a hot-pixel entry written in use with marks
  queued ahead is still reasoned, not simulated. The regs bench drives the
  position directly and has no ingress queue.
- The regs bench moves valid entries only. A write that clears or sets an
  entry's valid bit and SPI reads of the table are not swept.
- The ``evt_tx`` bench holds ``reset_req`` at 0, so the flush at a packet
  boundary and its acknowledge are left to the top-level testbench.
