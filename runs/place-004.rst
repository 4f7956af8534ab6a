Fences for the column lanes
===========================

Three runs on 2026-12-22 placed each column lane in a band of its own at the pins of its line-buffer
memory: lanes 0 to 2 below the line-buffer row and lanes 3 and 4 above the south row, each band cut
to its lane's share of the free area. A lane's cells were its flops and their fan-in back to the
nearest flops among the engine's own cells (about 7,450 cells and 106,000 um2 a lane). The north strip
stayed 60 um deep as in ``place-003``.

===========  ==============  =====  ==============  ================  =================
Run          Lane density    Guide  Placed slack    Global route      Overflow (gcells)
===========  ==============  =====  ==============  ================  =================
place-004a   0.68            25%    -17.92 ns       -22.55 ns         129,328 (16,131)
place-004b   0.80            25%    -2.02 ns        -2.42 ns          23,102 (11,069)
place-004c   0.80            15%    -2.48 ns        -4.13 ns          9,151 (4,591)
===========  ==============  =====  ==============  ================  =================

The fences work as drawn: the picture of ``place-004b`` showed the bands of the floorplan's regions, with the row engine and
the taps in the centre and the correction at its memories. But the placer keeps every other cell out of
a fence, so at 0.68 the centre overflowed (GPL-0302) and the correction's carry chain was torn over
500 um, 0.1 pF a stage. At 0.80 the worst paths became the sequencer's broadcasts to the five lanes:
``u_engine.u_sequencer.round_odd`` reaches lane 2's ``g_rank[1].result_even[26]`` after 5.6 ns of wire
and buffers and 4.3 ns of accumulator logic (-2.48 ns). With the lanes at their memories, the
sequencer sits 1 mm from the furthest lane, and those controls go straight into deep logic. The fence
script was dropped from the flow; the lanes stay where their connections put them until the RTL registers the broadcast
controls in each lane.
