Choice of COLS
==============

COLS, the number of interpolated columns per cycle, was set from the first
synthesis of each level. The specification accepts 4 to 8 and the RTL
elaborates at 4 and 8, the two values that divide the 8-column block.

=====================  ==========  ==========  =================================
Level                  COLS = 4    COLS = 8    Run
=====================  ==========  ==========  =================================
Engine front end       25,606      42,649      unit synthesis of eng_window,
                                               eng_hfilter and eng_vfilter
Engine, flat           46,794      71,918      unit synthesis of fme_engine,
                                               layout estimate +7 ps at both
Engine, flow           44,490      not run     eng-02, first flow synthesis
Spine                  6,919                   spine synthesis, engine as a
                                               black box
Engine, gated RTL      45,842      not run     eng-15 synthesis, 51,491 cells
                                               after layout
Spine, gated RTL       6,691                   unit-11 synthesis, engine as a
                                               black box, 13,771 cells after
                                               layout of the top
=====================  ==========  ==========  =================================

The counts of the gated RTL are standard cells alone, without the engine's
seven SRAMs or the top's four engine instances. The earlier engine counts
include the seven SRAMs.

COLS = 4 comes nearest the engine estimate of 26,000 cells, and COLS = 8 would
also pass the engine's ceiling of 52,000 cells, so COLS stays at 4. Throughput
at COLS = 4 meets the limits with margin (30.12 cycles per candidate on the
engine bench, 120.6 cycles per block on the unit bench).

The planned size of the engine at COLS = 4 is corrected to the measured one,
45,842 cells from synthesis and 51,491 after layout (eng-15). The engine was
71% over the estimate at its first count (44,490 against 26,000) and 89% over
at eng-07 (49,034). Nothing was added or removed to move the count. Most of the
difference is storage and pipelining that the estimate did not price: 9,878
registers, of which the source block copy holds 1,920, the vertical filter's
row history 1,664 and the chroma alignment delay several hundred, each of them
a scan flop. The registers are kept under their RTL names until the outline is
frozen, and FAx1 is barred in synthesis (eng-05), which added 13% of cells to
clear a chain of sixteen full adders in the SATD sum.

Clock gating removed the hold multiplexers. A register that keeps its value
took a feedback multiplexer in front of its scan flop, and behind a clock gate
it needs none. Engine synthesis fell from 48,952 standard cells at eng-12 to
45,842 at eng-15, and the routed engine from 56,090 cells (eng-13) to 51,491 (eng-15),
with 3,247 hold buffers against 4,474.

The spine, at 6,691 cells from synthesis (unit-11), is 44% under its estimate
of 12,000, because its engine-facing registers and skid buffers are wide but
hold no arithmetic. After layout the top holds 13,771 cells (unit-11), which
adds its clock trees, hold buffers and timing repair to the spine's cells.
