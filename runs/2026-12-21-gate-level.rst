First gate-level bench on the synthesized netlist
=================================================

``signoff run signoff/talsi_rcu.toml --only gatesim`` ran the twelve bench
runs on the synthesized netlist of commit 0645b94 (``1_2_yosys.v``, 73,547
cells, cells modelled from Liberty without delay) from three random starts
and from all ones.

::

  ERROR gatesim      12 of 13 items passed, 213 s
        error final/build: files.odb: there is no file build/flow/results/asap7/talsi_rcu/base/6_final.odb

Every run passed from every start (``synth/test=core_reset``: "passes from
seed1, seed2, seed3, ones", and alike for the other eleven). The one error is
the final netlist's half of the check, because the design has not been
routed. The netlist build took 76 s in Verilator. Simulation of the twelve
runs from the all-ones start took 7.4 s of CPU (directed 1.18 s, recheck
1.20 s, full_table 1.18 s the longest).

This covers the ``rst_n``-alone run on gates (review R7) and the bench's time
on the first synthesized netlist (R13). The bench releases ``rst_n`` eight
clk cycles after power-on and ``svc_rst_n`` eight svc_clk cycles after it, so
the core leaves reset while the service domain is still in reset, as in the
second review's first case. From all ones, though, the crossing's payload
reads as an access to an unmapped address, which would change nothing even
without the fix, and whether a random start forms a harmful access is left to
chance. That case therefore still wants a directed power-on test.
