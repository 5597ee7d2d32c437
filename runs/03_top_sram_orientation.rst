==============================================
Run 03 and 04: SRAM orientation in the strip
==============================================

The plan turns the write-FIFO SRAMs R90 so that two rows fit a strip of
about 27 um, and asks for an early detailed-route trial of one SRAM group
to prove the turned macros' pin access. The trial routes the nets of
subchannel 0's five SRAMs (``make sram-trial-top``) on the placed top,
with every other net removed.

Turned R90, the router left 3,942 markers, all on the SRAMs' pin rows.
OpenROAD's own router, given the same trial, still had 4,665 markers after
eight passes and was stopped after 28 minutes. The cause lies in the
macro: turned, its M4 pins stand 0.096 um apart along one edge. A via
landing that meets the minimum M4 area needs about 0.084 um of wire, which
leaves 0.012 um to the next pin where the end-to-end spacing rule asks for
0.040 um. No routing setting can recover that space.

Upright (R0), the same trial routed 1,786 nets with no marker. Of these,
756 are PHY ports placed on their partition's pins, which need no wire.
Clock pins were left out of the trial.

The table below compares the two orientations.

=========== ============= ============ ==============
Orientation DRC markers   Strip height Top utilization
=========== ============= ============ ==============
R90         3,942         27.0 um      52% (planned)
R0          0             30.24 um     49.2%
=========== ============= ============ ==============

As the plan provides for this case, the SRAMs stand upright in R0, one row
of five per subchannel, each centred on the partition pins that its read
data feeds, and the strip grows to 30.24 um. The top's utilization by the
project's measure is then 49.2%, below its starting target of 52%, and
the miss is kept in the pending list with this cause. The figures come
from commit ``e8f0edc``.
