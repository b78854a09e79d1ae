Die area: the revised RTL against the outline goal
==================================================

The die-area goal is the 3:2 outline at 48% starting utilization of the RTL
frozen at 121a261 (slip revision with the stopped-pass fix): at most
5,178,100 µm², from 400,051 µm² of cells and 1,991,769 µm² of macros, a core
of 2730.56 x 1825.12 µm and a die of 2771.04 x 1868.64 µm with the 20 µm
margin. The layout built from that RTL gives 5,178,076 µm² and meets it.

Until the limits were revised, the goal was the outline of the RTL frozen at
eca89b3, at most 5,145,000 µm², which 121a261 missed by 0.64%. This record
finds where the added area lies and whether synthesis alone could have taken
the outline back under that earlier goal. Each netlist below was synthesized
in a scratch checkout and sized by the project's floorplan script
(``scripts/floorplan.py`` with the settings of ``flow/flow.mk``: 48%
utilization, 3:2, 20 µm margin). Runs of 2026-12-21, at commit beaac93.

============================ ========= ============ ====================== ============
Netlist                      Cells     Cell area    Die (µm)               Die area
                                       (µm²)                               (µm²)
============================ ========= ============ ====================== ============
eca89b3, project script      34,451    384,391      2765.06 x 1860.48      5,144,339
121a261, project script      36,079    400,051      2771.04 x 1868.64      5,178,076
121a261, higher effort       34,727    396,201      2770.58 x 1865.92      5,169,681
121a261, highest effort      34,599    395,355      2769.66 x 1865.92      5,167,964
121a261, area goal           36,079    400,051      2771.04 x 1868.64      5,178,076
============================ ========= ============ ====================== ============

The first two rows repeat the figures of the freeze records. The synthesis
options of the last three rows are named in the Tools document, section
"Synthesis effort trials". The project script is unchanged. An earlier trial
at the higher effort on the RTL of 3478b90 (record ``closure-rev``) gave
396,749 µm², 0.9% less. The area goal
gave the same netlist as the project script: synthesis builds both and keeps
the smaller, which was the balanced one.

Where the area went
-------------------

Cell area per module, eca89b3 against 121a261, both by the project script
(module copies summed; modules that moved by under 50 µm² left out):

======================= ============ ============ ==========
Module                  eca89b3      121a261      Change
======================= ============ ============ ==========
receive_framer          -            6,862        +6,862
farrow (2 copies)       98,765       104,953      +6,188
register_file           11,591       16,088       +4,497
grenfell_cdr (glue)     3,371        4,641        +1,270
nco                     1,536        2,069        +533
tone_path               28,700       29,010       +310
rotation_engine         15,489       15,738       +249
tx_reference            5,532        3,187        -2,345
all others              -            -            -1,974
======================= ============ ============ ==========

The glue row is the top module's own cells, without the seven memories. The
module sums leave out about 2,000 µm² of cells that synthesis reports outside
any module, in both netlists. The revision's own logic accounts for the growth: the receive
framer (exact symbol length, tags, the framing shift and the midpoint step),
the Farrow resamplers' continuous delay past the wrap, and the new registers
(extension length, bound, displacement, multiple, error bits).

Finding
-------

To meet the earlier goal at 48% the cell area would have had to fall to about
384,400 µm², 4% under the revised RTL's. The highest synthesis effort takes
1.2% off (and its timing estimate is worse: -14.9 ns against -9.5 ns by ideal
clocks before repair), so synthesis could not reach it, and the growth is
logic that the review cases S1, S3, S4 and V1 to V5 call for. The floorplan
therefore stayed at 48% of the revised area, and the goal was revised to that
outline. The layout was not rebuilt from either trial netlist, and the release
layout is the one built by the project script.
