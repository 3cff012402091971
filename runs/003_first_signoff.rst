================================
Run 003: First Whole Sign-Off
================================

1 Setup
=======

The design of commit 3a10087 was rebuilt from synthesis to the GDS in
``build/`` (``make layout``, about 2 minutes on 8 threads) and the whole
sign-off was run on it (``signoff run signoff/avesta_edr.toml --record``,
11 minutes). The pending list held only rows of the project.

2 Result
========

Twenty-six checks passed and two failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 55 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   FAIL  slack        40 of 42 items passed, 162 s
           fail hold/func/FF: -0.001493 ns (at least 0), u_gather.u_fill_prev.write_data[127]$_DFF_P_/QN
                to u_gather.u_prev.bank[1].u_sram.u_macro/wd_in[63]; 1 of 16671 endpoints miss

Setup was +29.0 ps at SS in the functional mode and +132.7 ps in the shift
mode. Every other check (bench, coverage, mutants, gate-level runs,
equivalence, crossings, clocks, electrical, power, IR drop, DRC, LVS) passed.

3 Diagnosis and Fix
===================

The register map ignores the byte offset of the APB address (Interface,
section 3), so ``apb_paddr[1:0]`` are unread by design. They were listed under
``[[allow]]`` with that reason.

One fill data bit reached its SRAM input 1.5 ps short of the 60 ps hold time
of the macro at FF. The flow repairs hold with a margin of 5 ps, and the
route after that repair moved this path by a few picoseconds. It was fixed by
the ECO stage on the routed database (run 004) rather than by another pass of
the whole flow.
