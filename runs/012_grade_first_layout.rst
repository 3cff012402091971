===================================================
Run 012: First Layout of the 1.1 GHz Grade (Failed)
===================================================

1 Run
=====

The first layout of the grade ran the release flow under ``build/grade``
with ``CLK_PERIOD_PS`` at 909, on the second trial synthesis of run 011, whose
flow constraints then dropped both setup and hold between a test-control
launch by one clock and a capture by the other. Placement, tree, routing,
extraction by sign-off and the ECO stage took 3.7 minutes on 8 threads. The
run was made on the working tree of commit 299560b, with the grade's make
include and sign-off configuration that commit e8ed16d added. The
ECO stage read sign-off's parasitics:

.. code-block:: text

   ECO: worst setup 22.9 ps, worst hold -11.4 ps, 65 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 54 hold buffers.

The clock report against release 1.1 gave mean shifts of 0.1 ps (registers)
and 6.2 ps (port registers) at SS, and 0.9 and 0.8 ps at FF.

2 Sign-off
==========

Sign-off of ``signoff/avesta_edr_1g1.toml`` passed every layout and timing
check but one. Setup passed in both modes. Hold failed in the shift mode:

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail hold/shift/SS: -0.082294 ns (at least 0), scan_en to u_edge_detect.g_vector[5].g_used.vector4_q[5]$_DFF_P_/SE; 1658 of 24324 endpoints miss, by 33.5 ns in all
         fail hold/shift/TT: -0.059252 ns ...
         fail hold/shift/FF: -0.045614 ns ...

The bench failed in its ``+test=core_reset`` run, as in run 013, where the
cause is given. The run was stopped before its remaining checks ended,
because the second layout was already being built in the same folder.

3 Cause and Fix
===============

The failing path starts at ``scan_en`` with its input delay against
``pclk``, whose mean arrival is about 100 ps at SS, and ends at the
scan-enable pin of a ``clk`` flop, whose clock arrives at about 254 ps. The
shift mode runs both clocks at 10 ns and checks hold at the same edge. The
flow file had dropped that pair of clocks for hold as well as setup, so the
flow did not see these ends and did not repair them. In release 1.0 the same
pairs were timed in the flow and repaired.

The exception now drops setup only (commit e6b4139). In a timing session on
the same layout with the changed file, the ``pclk``-launched hold path to
that pin read -81.9 ps, as at sign-off, and the setup pairs stayed out. The
second layout (run 013) was built with it.
