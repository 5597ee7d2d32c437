==========================================
Run 08: partition sign-off
==========================================

The first whole sign-off of ``dfi_subchannel`` (run 07's layout) failed
three checks, none of them in the layout:

* ``gatesim``: every run failed on both netlists from random start states,
  with errors such as ``ERROR 550 ps: sub 0: unexpected read word, valid
  0011``. The bench judged outputs before the synchronous resets had
  acted, and again while its scan check shifted the flops, which take the
  chain's data in place of their reset. The bench now judges from 15 ns
  on and not during the scan check (commit ``b33b124``). No RTL changed.
* ``structure``: 11 constant outputs (``ring_out_rdata[15]`` and up) and
  17 unread inputs (``ring_in_wdata[15]`` and up). No segment register has
  a field above bit 14, and the register map states that unlisted bits
  read 0 and ignore writes, so the bits are listed under ``[[allow]]``
  with that reason (commit ``561933a``).
* ``record``: ``runs/signoff.csv`` had no row yet.

The second whole run, with ``--record``, on the same layout and commit
``561933a``, gave::

    SIGNOFF PASS dfi_subchannel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Its main figures are given below. The full verdict lines are in
``runs/signoff/dfi_subchannel.txt``.

============================== ============================
Figure                         Value
============================== ============================
Setup slack, SS (high/low/scan) +353 / +568 / +964 ps
Hold slack, FF (every mode)    +8.9 ps
Clock skew                     23.8 ps
Clock latency                  180 ps
Port skew                      12.7 ps
Clock slew at TT               26.3 ps (limit 60)
IR drop                        0.11% (share 0.8%)
Power (workload)               7.29 mW
Utilization (sign-off's)       70.2% (cells and taps over core)
DRC, router violations         0, 0
Lines, branches covered        98.9%, 97.5%
Mutants caught                 93.3% (all), 80.0% (control)
============================== ============================

The partition's mutant draw left six survivors: ``write_shifter.sv:103``
(a reset value of ``current_phase``), ``read_fifo.sv:261`` and ``:263``
(the overflow hold counter), ``cmd_crossing.sv:292`` and ``:303`` (the
slip detector's ``seen_ahead`` and ``seen_behind``) and
``ring_segment.sv:309`` (the reset value of ``clear_req``). The bars
passed, but each survivor still asks for a better test, and they stand
as open work in the pending list. Hold at FF has 8.9 ps of margin, which
is thin against the 4 to 6 ps by which flat timing inside a block can
read worse than the block alone.
