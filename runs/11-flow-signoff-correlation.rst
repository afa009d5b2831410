Flow timing against sign-off's
==============================

The respin's metal-only rounds repair on the flow's own timing, so the routed
flow must read slack as sign-off does. Both levels were built at 4 threads
and timed by sign-off's ``timing`` group, and ``make timing-scatter`` matched
the 50 worst endpoints of each side, setup at SS and hold at FF, in both
modes. The layout of run 10 (commit ``4fb224b``, rebuilt to the same sign-off
slack) served for the first diagnosis, commit ``188428f`` for the fix, and
commit ``2af4978`` for the table below, built once with the flow as it was
and once with this change.

Causes
------

Port budgets count from the register nearest the mean clock arrival, which
the constraints pick when they are read. The route and final stages read
them as they opened the database, before any wire was extracted, so the
register was picked on arrivals without wires. Every port path was then
misread by the distance of that register's clock from the mean, which
changed from one layout to the next. On the partition of run 10 the flow
counted from a register whose clock came 4.4 ps before sign-off's reference,
and read the window and weight port paths 2.8 to 4.7 ps better than sign-off.
The 6 to 8 ps of runs 04 and 06, for which the routed setup margin had risen
to 12 ps, lay on the same paths with the same sign, and most likely had the
same cause, which those layouts no longer allow to check. On the top of ``188428f`` the flow read
the hold of the ingress data pins 39 ps better than sign-off, and sign-off
failed them::

    flow     0.67  176.23 ^ u_control.slot_bank[0]$_DFF_P_/CLK
           500.00  676.23 v input external delay
                    18.22   slack (MET)     to u_window.position[262]$_DFF_P_/D
    sign-off  reference clk g_lane[5].u_lane.drain_q[22]$_DFF_P_/CLK 0.166658
                    14.14   slack           to u_window.position[262]$_DFF_P_/D

    fail hold/func/FF: -0.016139 ns (at least 0), s_axis_tdata[104] to
      u_ingress.u_skid.pin_beat[104]$_DFF_P_/D; 262 of 12857 endpoints miss

The flow's timer also took two inputs of a gate that carry one signal as
switching together, which sign-off's timer does not. Through the full adders
of the multipliers that read hold up to 16 ps worse at FF, for example 12.3 ps
against 28.6 ps at ``g_lane[2].u_lane.stage3_sum_i[36]``.

The route stage now extracts the routed wires and reads the constraints
again before its repair, and the final stage does the same before its
reports. Both have the timer take a gate's inputs one at a time, through a
hook in ``tools/``. With sign-off's own SPEF read into such a session, every
endpoint but the output ports agreed with sign-off within 0.8 ps. On the
same layouts, the final stage's change alone brought the partition of run 10
from +2.8 to +4.7 ps to -2.5 to -0.5 ps in functional setup, and the top of
``188428f`` from 0 to +39.5 ps to +1.4 to +2.1 ps in functional hold.

What still differs
------------------

Three differences remain. No OpenROAD command or variable of the flow
reaches the first two, and the third comes with repairing setup and hold in
one session:

- The flow's extraction and sign-off's, which runs OpenROAD's extractor on
  the same rules file, read different capacitance. In the partition the flow
  reads 10.6% more wire capacitance in all (18% on the median net) and 2%
  less resistance, and multiplier paths read up to 9.5 ps worse. On long
  nets it reads less. A step port's net of the partition read 3.4 ps
  better, and on broadcast and spine nets of the top, with about 15% less
  capacitance (``net295``, 5.38 fF against 6.33 fF), paths read up to
  8.2 ps better. Sign-off sets the via resistances of the platform's RC file
  (17.2 to 6.3 ohm a cut), and setting them in the flow moved no slack. One
  SPEF serves every corner in sign-off, as in the flow, and both take the
  couplings as grounded.
- The flow's timer counts an output delay with a reference pin from the
  reference register's early clock arrival, less the common path, and
  sign-off's timer from its late arrival. Output port paths read 21.6 ps
  worse at SS and 12.6 ps at FF in the partition, and up to 45 ps in the top,
  in setup and hold alike. This errs on the safe side, and no output port is
  among the 50 worst functional endpoints of either level.
- The flow's stages hold both corners in one session, so the constraints
  pick the register nearest the mean at SS and FF together, where sign-off
  picks one for each corner. On the partition of ``2af4978`` that read the
  window port paths 0.8 ps better on average, and up to 1.7 ps.

Drivers and loads (``BUFx4_ASAP7_75t_L``, 10 fF and 4 fF), the 5% derates
and the memories' 10%, and the propagated clocks come from the same
constraints on both sides and showed no difference.

Margins
-------

Each routed repair margin is now the most by which the final stage read one
of the 50 worst endpoints better than sign-off, over every layout measured
with the new final stage (four of the partition, five of the top), plus 1 ps
and rounded up. The margins before routing stay at 10 ps and 8 ps, since
routing and the routed hold repair moved the same endpoints by up to 30 ps
in the partition and 40 ps in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Most read better, setup / hold (ps)
     - Routed margins before (ps)
     - Routed margins now (ps)
   * - ``coil_group``
     - 5.04 / 1.20
     - 12 / 6
     - 6.1 / 2.2
   * - ``kspace_engine``
     - 8.18 / 3.20
     - 3 / 6
     - 9.2 / 4.2

Results
-------

Both builds of ``2af4978`` below differ in the route and final stages and
the routed margins, and the top also in the partition's timing views, which
it reads from synthesis on. Slack is in ps, setup at SS and hold at FF. The
difference is the flow's slack less sign-off's over the 50 worst endpoints of
each side, as mean and range. The flow before the change timed no shift
mode, and the shift figures of that column come from the endpoint reports,
which read the shift constraints after extraction.

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Flow / sign-off before
     - Difference before
     - Flow / sign-off after
     - Difference after
   * - ``coil_group`` func setup
     - +11.0 / +9.7
     - +1.6 (+0.4 to +2.6)
     - +7.8 / +2.8
     - +1.7 (+0.6 to +5.0)
   * - ``coil_group`` func hold
     - +7.9 / +8.5
     - -1.2 (-16.0 to +1.9)
     - +8.9 / +8.6
     - +0.5 (-0.3 to +1.1)
   * - ``coil_group`` shift setup
     - +4697.8 / +4699.8
     - -0.8 (-10.1 to +0.9)
     - +4695.4 / +4696.8
     - +0.0 (-1.3 to +1.3)
   * - ``coil_group`` shift hold
     - +8.9 / +8.5
     - +0.4 (-0.5 to +1.9)
     - +8.9 / +8.6
     - +0.5 (-0.3 to +1.1)
   * - ``kspace_engine`` func setup
     - +19.0 / +19.5
     - -2.7 (-12.3 to +2.7)
     - +32.1 / +38.0
     - -4.5 (-11.9 to +2.9)
   * - ``kspace_engine`` func hold
     - +8.3 / +7.7
     - +0.1 (-8.2 to +1.5)
     - +4.8 / +4.8
     - +0.6 (-0.8 to +3.2)
   * - ``kspace_engine`` shift setup
     - +4397.5 / +4405.9
     - -13.0 (-37.7 to +6.3)
     - +4486.3 / +4489.8
     - -11.6 (-38.0 to +0.5)
   * - ``kspace_engine`` shift hold
     - +7.7 / +7.7
     - -0.0 (-8.8 to +1.5)
     - +4.8 / +4.8
     - +0.6 (-0.8 to +3.2)

On this commit the old reference register happened to lie near the mean,
so the functional setup of the partition read no worse before than after.
The error before depended on the layout, and on ``188428f`` it had reached
39 ps. The hold through the multipliers, up to 16 ps off before, now agrees
within 1.1 ps.

The routed repairs no longer act on these layouts, since the flow's slack
lies above the new margins. The partition's setup at sign-off fell from
+9.7 to +2.8 ps, because the old 12 ps margin had the repair move late nets
onto faster layers. The top's layout changed from synthesis on with the
partition's views, and its setup at sign-off rose from +19.5 to +38.0 ps
and its hold fell from +7.7 to +4.8 ps. Sign-off's ``timing`` group passed on
both levels after the change. Before it, the top failed ``clocks`` on port
skew at a spare flop, 48.7 ps at ``spare_3_0_0_flop1`` against 35.45 ps.

Not checked
-----------

Only sign-off's ``timing`` group was run, at SS, TT and FF, and only SS
setup and FF hold were compared endpoint by endpoint. The whole sign-off,
flat timing across the levels and the respin's rounds were not run on these
layouts. The margins rest on the layouts listed, and a later layout can read
a worst endpoint further off.
