==========================================
Run 10: partition sign-off on the new core
==========================================

The partition of run 09 (core sized after the scan swap) was signed off
whole with ``signoff run signoff/dfi_subchannel.toml --record`` at commit
``e8ba110``, with the bench of commit ``57fdd56``. It gave::

    SIGNOFF PASS dfi_subchannel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

The main figures are given below beside those of run 08. The verdict lines
are in ``runs/signoff/dfi_subchannel.txt`` and the recorded figures in
``runs/signoff.csv``.

============================== ================ ================
Figure                         Run 08           Run 10
============================== ================ ================
Setup slack, SS, worst mode    +353.0 ps        +335.1 ps
Setup slack, SS, low / scan    +568 / +964 ps   +554 / +964 ps
Hold slack, FF                 +8.9 ps          +9.6 ps
Clock skew                     23.8 ps          15.6 ps
Clock latency                  180 ps           176 ps
Port skew                      12.7 ps          9.1 ps
IR drop                        0.11%            0.12%
Utilization (sign-off's)       70.2%            60.9%
Placed cells                   19,193           19,473
Lines, branches covered        98.9%, 97.5%     100%, 99.0%
Mutants (all, control)         93.3%, 80.0%     96.7%, 100%
============================== ================ ================

One mutant of the partition's draw survives: the reset value of
``u_write_shifter.current_phase`` inverted (``write_shifter.sv:103``). It
lives for one or two PHY cycles after a release, in window positions that
the zero offsets of a freshly reset working copy never select, so no port
shows it under the controller rules. Hold at FF keeps 9.6 ps, which is
thin against the few picoseconds by which flat timing inside a block can
read worse than the block alone.
