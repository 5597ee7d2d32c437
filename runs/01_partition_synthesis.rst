==========================================
Run 01: first synthesis of the partition
==========================================

The first synthesis of ``dfi_subchannel`` counted its cells so that the
read FIFO depth could be set. The specification accepts ``RD_FIFO_DEPTH``
from 4 to 6 and asks for the depth that brings the partition nearest its
planned 27,000 cells. Each depth was synthesized from the same RTL at SS
with the LVT, RVT and SLVT libraries (``make synth`` with the parameter
overridden in a scratch build folder), at commit ``f523ea3``.

The counts below are the synthesis report's own figures.

===== ======= ========= ==============
Depth Cells   Registers Area (um2)
===== ======= ========= ==============
4     14,237  5,112     2,477.6
5     14,583  5,439     2,585.5
6     15,284  5,766     2,712.4
===== ======= ========= ==============

Every accepted depth leaves the partition well under the plan's estimate,
and each entry adds only 350 to 700 cells, so no depth comes near
27,000. Depth 6, the largest and the default, is kept. The plan's figure
was an estimate, and the floorplan is sized from the synthesized area
instead. No logic was added to approach the estimate.

The units that fell furthest below their estimates are the write shifter
(3,664 cells against 6,000) and the read aligner (7,117 against 12,000).
Both select each output beat with one AND-OR tree from a registered
one-hot select, which is smaller than the multiplexer trees that the
estimate assumed.

At commit ``1da9d7f`` the same RTL, with the delay pipe's tap fix, gives
15,268 cells, 5,766 registers and 2,711.4 um2. SLVT cells are 0.7% of the
synthesized netlist and 9.0% of the placed one, where the port buffers are
SLVT, against a limit of 35%.
