First whole sign-off of the lane
================================

The routed lane (``runs/lane_route.rst``) was given to the sign-off command
in full, at commit ``1ab3612`` (``signoff run signoff/ekf_lane.toml``). It
passed 24 checks, including bench, coverage, equivalence, the comparison
with the RTL, crossings, structure, every timing group, power, DRC and LVS.
Mutants are open with their pending row. Three checks failed:

::

    FAIL  gatesim      0 of 22 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones:
            %Error: state_out.sv:79: Assertion failed in ekf_tracker_tb.dut.u_state
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.6557 % (at most 0.75), 11.6 mV at u_buffer.u_memory.u_macro (44.788, 14.496)
            fail drop/VSS: 1.0251 % (at most 0.75), 7.18 mV at u_buffer.u_memory.u_macro (44.788, 14.496)
    ERROR record       runs/signoff.csv has no row for ekf_lane
    figures: power_mw=30.73 setup_slack_ns=0.028506 hold_slack_ns=0.005552 cell_area_um2=4808.6

Gate-level simulation never reached the netlist's behaviour. The lane
netlist runs inside the top's RTL, and the first cycle from a random start
fires an assertion in ``state_out``, whose ``disable iff`` uses the module's
pipelined reset. That reset is still at its random value before the pin's
reset reaches it. Every RTL assertion with the same guard can fire the same
way. The fix is to hold the assertions off until the reset has arrived,
which is the next change. The netlists were compared with the RTL by proof
instead (``equiv`` and ``rtl`` pass).

The static drop is over the lane's share of 0.75% on both rails. Its worst
point is the buffer SRAM at the lane's south edge, which draws its 2.5 mW
through the M5 straps that cross it. The next grid feeds each SRAM from
more than one side.

The record check needs ``runs/signoff.csv``. A second whole run with
``--record`` at the same commit gave the same verdicts and wrote the lane's
figures there. Power at the workload is 30.7 mW per lane, with each SRAM counted at the
2.5 mW that the requirements assume.
