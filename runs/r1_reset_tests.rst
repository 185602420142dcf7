R1: reset tests at both levels
==============================

The block has one clock (``core_clk``) and one synchronous reset (``rst_n``), so every reset requirement applies once at the top and once at the partition.
Resets together and resets across clock crossings do not arise.
The rules come from the interface specification, section Reset: at least 16 cycles, ``in_ready`` and ``out_valid`` at 0 while ``rst_n`` is 0 and for the 8 cycles after it rises, no window in flight and the reach register at 2 after any reset, and tables that survive it.
At the partition, section Dispatch port (partition) adds exactly one credit pulse after reset, and a dispatch only against a credit.

Before this run
---------------

We audited the benches and the own checks against five requirements.
The mid-traffic resets were covered at both levels.
No run checked a reset with nothing in flight, and no run checked when the first transfer after reset is taken: the top's ``test=reset_mid`` printed ``first beat after reset taken 9 cycles after rst_n rose`` and the partition's printed its first credit, and neither judged the figure.
Every bench reset was 16 cycles except the power-up reset, which was 17 because ``rst_n`` is already 0 at the first edge, and no run asserted the length.
A random start existed only as the four-state Icarus simulation (``make reset-sim``, no traffic, control outputs only) and in the sign-off's gate-level runs.

What was added
--------------

* Both benches drive every reset for exactly 16 cycles, the power-up reset included, and fail a run whose reset has another length.
* ``test=reset_alone`` at both levels. A power-up reset from the simulator's start state is followed by traffic that completes, an idle gap and a second reset with every port idle. The same traffic then runs again and is checked against the model.
  At the top the second reset follows a reach write of 1, and window 0 is sent again without tables or reach packet, so it must give the reach-2 result with window number 0.
  At the partition one credit is outstanding when the second reset comes, and exactly one new credit must follow it.
* An access check after every reset of ``reset_alone`` and ``reset_mid``. At the top a beat is offered in the first cycle after ``rst_n`` rises (and through the whole power-up reset), and it must be taken in cycle 9, the first cycle in which ``in_ready`` may be 1. The existing monitor still fails any beat taken earlier.
  At the partition the first cluster goes out in the cycle after the first credit, and its acknowledge and result are checked as usual.
* Random start states with Verilator's ``+verilator+rand+reset+2``, which fills every four-state variable and the SRAM models from ``+verilator+seed+N``. Each run prints its start state (``start state: disp_credit 1, ret_valid 0, ret_data 8c422294514c41ca`` for partition seed 7).
* ``+then=NAME`` in the top bench runs a second test on the same case after the first. The top bench already has the twelve runs that the sign-off allows, so ``reset_alone`` shares the run of ``reset_mid``.

Runs in the design files:

=========  ==========================================================================================
level      new or changed run
=========  ==========================================================================================
partition  ``+test=reset_alone +verilator+rand+reset+2 +verilator+seed+7`` (new)
partition  ``+test=reset_alone +verilator+rand+reset+2 +verilator+seed+8`` (new)
partition  ``+test=reset_mid +seed=5 +verilator+rand+reset+2 +verilator+seed+5`` (new)
top        ``+test=reset_alone +then=reset_mid +seed=3 +verilator+rand+reset+2 +verilator+seed+3``,
           in place of ``+test=reset_mid +seed=3``
=========  ==========================================================================================

The partition's and the ECO partition's design files take the three new runs, and the top's and the ECO top's take the changed one.

Requirements and tests
----------------------

==============================  ===================================  ===================================
requirement                     partition                            top
==============================  ===================================  ===================================
reset alone                     ``reset_alone`` (was missing)        ``reset_alone`` (was missing)
reset in mid-traffic            ``reset_mid`` seeds 4, 10, 5         ``reset_mid`` seed 3,
                                                                     ``label_reuse``, ``backpressure``
access in the first allowed     ``reset_alone``, ``reset_mid``       ``reset_alone``, ``reset_mid``
cycle after reset               (was missing)                        (was missing)
16 cycles, alone                ``reset_alone`` (was missing)        ``reset_alone`` (was missing)
16 cycles, in mid-traffic       ``reset_mid``, length now asserted   ``reset_mid``, length now asserted
random start state              ``reset_alone`` seeds 7, 8,          ``reset_alone`` seed 3,
                                ``reset_mid`` seed 5,                ``make reset-sim`` (four-state)
                                ``make reset-sim`` (four-state)
==============================  ===================================  ===================================

Results
-------

Every run of the partition's and the top's design files passes on the frozen RTL, and every run of the two ECO design files passes with the patched partition RTL.
The benches were built with Verilator 5.046 (``--binary --timing``) as the Makefile builds them.
The figures are the same after every reset at both levels::

    power-up reset of 16 cycles: first input beat taken in cycle 9 after rst_n rose
    reset alone of 16 cycles: first input beat taken in cycle 9 after rst_n rose
    window 0 answered again after the reset, with the reach back at 2
    reset in mid-traffic of 16 cycles: first input beat taken in cycle 9 after rst_n rose

    power-up reset of 16 cycles: credit in cycle 2 after rst_n rose, first beat in cycle 3
    reset alone of 16 cycles: credit in cycle 2 after rst_n rose, first beat in cycle 3

Random starts also passed outside the design files: top ``reset_alone`` with Verilator seeds 1, 2 and 4 to 7, and partition ``reset_alone`` and ``reset_mid`` with seeds 1 to 40 (80 runs).

The partition runs take 0.1 s each.
On a loaded host the top's shared run takes 7.5 to 9.1 s, where ``reset_mid`` alone took 4.5 to 5.5 s, and ``reset_alone`` alone takes 2.3 s, most of it the 6,144 configuration beats.
The twelve top runs took 102.7 s there, against 93.6 s for the runs before this change on the same host.
Both totals are above the 40 s of the design file, which run B4 met with 18.6 s on another host.

Each new check was seen to fail once, on a copy of the RTL or of the bench outside the repository:

==========================================  ==========================================================================
damage                                      first failure
==========================================  ==========================================================================
reach register not reset (starts at 2)      ``BENCH FAIL cycle 8461: window 0 end beat 000000000000007, expected
                                            000000000001004`` in top ``reset_alone``
``in_ready`` one cycle late after reset     ``BENCH FAIL cycle 26: power-up reset: first input beat taken in cycle 10
                                            after rst_n rose, expected cycle 9``, and the same in top ``reset_mid``.
                                            The bench before this run passes ``reset_mid`` and ``scan_shift`` on it.
ingress packet state not reset              ``reset_alone`` passes from a zero start, and fails from seeds 3 and 4 with
                                            ``window 0 end beat 000800000001004, expected 000000000001004``
                                            (``bad_packet`` set). ``reset_mid`` and ``scan_shift`` pass on it.
credit flag not reset (partition)           ``BENCH FAIL cycle 823: reset alone: no disp_credit within 100 cycles``.
                                            ``reset_mid`` seeds 4 and 10 and ``random`` pass on it.
slot busy bits not reset (partition)        ``reset_alone`` passes from a zero start, and fails from seed 8 with
                                            ``power-up reset: no disp_credit within 100 cycles``
bench reset of 17 cycles                    ``BENCH FAIL cycle 18: bench drove rst_n low for 17 cycles instead of
                                            16`` at both levels
beat expected two cycles after the credit   ``BENCH FAIL cycle 19: power-up reset: first beat in cycle 3 after rst_n
                                            rose, credit in cycle 2``
two credits expected before the reset       ``BENCH FAIL cycle 705: 13 credits for 12 clusters before the reset``
==========================================  ==========================================================================

The first version of the access check judged old figures.
The test can resume in the edge that releases reset before the monitor has cleared the figures of the previous reset, so on the copy without the credit reset it printed the power-up reset's credit and the run failed only on the watchdog, 5,000 cycles later.
The check now lets one edge go by first, and the damaged copy then failed on the missing credit as listed.
The random starts above were run again with the corrected check.

What was not checked
--------------------

* The specification's ``in_ready`` and ``out_valid`` at 0 while ``rst_n`` is 0 cannot hold in the first edge of a reset for a port driven from a register. The benches accept the first 3 edges at the top and 2 at the partition, as before, and this run does not narrow that.
* The specification does not say when ``in_ready`` must rise. The tests hold the design to cycle 9, which it meets.
* The partition has no bound for its first credit after reset. The tests wait at most 100 cycles, and a dispatch before that credit is a protocol error, so none is tried.
* The plan (section Reset) says the tables must be loaded after every reset, while the interface specification says they survive a reset. The tests follow the interface specification.
* Verilator's random start leaves the benches' two-state variables at 0. How the sign-off's own random starts combine with the seeds in these runs was not checked.
* The ECO top's design file holds thirteen runs, one more than the sign-off allows. This run replaced one of them and added none.
* The sign-off (bench, coverage, mutants, gate-level runs) and ``make reset-sim`` were not run.
