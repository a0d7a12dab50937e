Top run 32: the trim ECO, tried on run 31's routed database
===========================================================

Run 32 is a set of trials of a second ECO stage, the trim
(``flow/top/trim_shift.tcl`` and ``flow/top/trim.tcl``, stage ``9_1_trim``),
on top run 31's routed and extracted database (``9_eco``), each in a scratch
build folder. None of them is a layout that landed: run 33 rebuilt the top
from the clock tree with the port-register fix that these trials pointed to,
and its trim is the landed one. Figures here are the flow's, on the trim's own
extraction, with the flow's constraints (the phase gates free), SS and FF
loaded in one session.

What the trials showed
----------------------

- The flow and sign-off agree once the flow reads sign-off's definition. With
  the registers on the timed paths from the functional inputs and to the
  outputs (675 on ``clk``, the same list as sign-off's audit of run 31) and
  their clock arrival taken midway between early and late, the flow read 126
  registers outside 50 ps of the mean arrival of all registers at SS, the
  worst ``l2w_valid_q`` at 134.3 ps, as sign-off did. The mean itself is
  848.9 ps at SS and 461.9 ps at FF in both. The tree stage had balanced the
  port registers around their own mean (26 ps later than that of all
  registers at SS) and had found them behind the ports' buffers only, which
  leaves out a register such as ``l2w_valid_q`` that also drives internal
  logic. That is the cause that run 33 fixes at the tree.
- The shift session of the trim, with the shift constraints read alone on the
  routed database and SS alone loaded, sees the copies of the phase 0 gate on
  ``shift_top`` (checked on every copy, FLW-0561) and lists 41 endpoints under
  8 ps of hold slack, the worst ``u_core_control.clear_color[6]/D`` at
  -17.4 ps, the figure of sign-off. Run 31's record says the flow saw those
  registers on ``clk``: that was a session that had read the functional
  constraints first.
- Moving a register's clock pin to another leaf of the same gating is only
  estimated well inside the leaf's extent. In the first trial, with any leaf
  within 20 um (40 um for a register more than 60 ps out), 175 registers
  moved and came out 17.6 ps later than estimated on average and up to
  50.7 ps (``l2w_addr[31]``), with up to 122.5 ps of clock slew on the long
  stubs; hold at SS fell to -41.0 ps. With the register inside the leaf's
  extent and at most two added to a leaf, 54 registers moved and came out
  within -6.3 to +3.1 ps of the estimate (1.0 ps later on average), 52 of them
  nearer the mean than before.
- Moving a gate's clock up its branch (the combiner's output gate, whose 316
  registers are all port registers, 34 to 65 ps late) was refused every time:
  the setup into ``l2w_data[252]`` was already -7.3 ps at SS and the hold from
  the output registers to the ports 5.3 ps at FF.
- Sizing clock buffers up, one step at a time, moved the registers below by
  1 to 2 ps a step, and twice the session ended with a segmentation fault in
  the timer afterwards. Sizing a leaf driver up for clock slew made it worse
  once routed (the steering lane 3 leaf went from 77.1 to 100.5 ps at SS).
  Both were taken out.
- A data slew miss (``_30194_/B``, 411.5 ps at SS in sign-off) kept 394.9 ps
  after one size up of its driver; the trim now puts a buffer halfway along
  the wire.

Results of the two complete trials
----------------------------------

=============================== ============= ============= ==========
Trial                           Port outside  Worst port ps Setup ps
=============================== ============= ============= ==========
run 31 as routed                126           134.3         -25.5
trim, clock pins left           124           134.5         -14.6
trim, registers inside leaves   106           117.8         -14.2
=============================== ============= ============= ==========

Setup is the flow's at SS before the final stage's threshold swap (sign-off
read -12.9 ps after it on run 31). The worst port register of the last trial
is ``u_meta_cache.fill_append`` (117.8 ps), which has no leaf of its gating
around it.
