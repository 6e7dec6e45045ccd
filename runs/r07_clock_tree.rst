=============================================
r07: clock-pin slew and the clock tree
=============================================

.. ---------------------------------------------------------------------------
.. r07_clock_tree.rst : clock tree leaves, stray sinks and insertion delay
.. ---------------------------------------------------------------------------

1. Cause
========

Run r06 missed the 150 ps clock-pin slew at tt on 112 of 10,088 register
clock pins (357 ps worst). Reading the r06 tree showed two causes.

Only two of the 112 registers hung on branch nets, ``u_sched.upd_kind[1]``
(357 ps, on ``clknet_4_2__leaf_u_basis.clk`` with 15 leaf buffers) and
``u_basis.chain_order_q[0][2]``. The tree builder formed 183 sink
clusters for ``u_basis.clk`` but placed 181 leaf buffers, since it joins
a cluster of one straight to the branch net. Such clusters arise where a
register's neighbours already fill their clusters of 30. The latency
balancing left four clock gates on nets that also feed another gate's
delay chain in the same way.

The other 110 registers sat on four full leaves at 151 to 153 ps. Each
leaf drove 25 to 30 sinks (about 0.13 pF) from a ``clkbuf_16`` whose input
edge came from a branch-end net of up to 15 leaf buffers over 200 to
300 um, with 0.8 to 1.0 ns of slew at ss. Those branch-end nets were also
the 148 clock-tree pins over the SDC's 0.5 ns in the electrical check.

2. Fix
======

The tree script (flow/cts.tcl) now gives every register or gate on a net
that also drives buffers a ``clkbuf_4`` of its own at the pin, feeds each
branch end's leaf buffers through one ``clkbuf_16`` for every group of up
to four nearby leaves, and builds clusters of 20 sinks within 70 um in
place of 30 within 100 um. The tree builder's own options
(``-sink_clustering_levels 2``, a maximum slew in its characterization)
left its log unchanged. The figures below are placement estimates at the
end of the tree stage on r06's placed database, one corner per session.

========================================  ==============  ==============
Figure at the tree stage                  r06             r07 tree
========================================  ==============  ==============
sinks on nets that drive buffers          6               0
worst clock-pin slew, tt                  283.7 ps        100.4 ps
worst clock-pin slew, ss                  422.7 ps        152.6 ps
tree buffer inputs over 0.5 ns, ss        76              8
clk insertion at ss, mean and max         3.916, 4.461    4.153, 4.787
worst setup and hold at the stage         +0.601, -0.858  +0.167, -0.871
========================================  ==============  ==============

3. Insertion delay
==================

The mean insertion delay at ss is about 4 ns on a 2.8 mm box. The latest
register passes about twelve stages: the port buffer and 1.1 mm of wire
to the root (0.54 ns), the root (0.46 ns), two balancing buffers
(0.50 ns), the gate branch and the gate's own leaf buffer (0.74 ns), the
``sdlclkp_4`` gate (0.33 ns), three levels of the unit's subtree (1.12 ns),
the group buffer (0.77 ns) and the leaf (0.55 ns). The depth comes from the
basis generator's 4,847 registers over about 1.8 x 0.9 mm, which need five
levels below their gate, and the balancing buffers that bring the smaller
domains to the same depth. Regional gates for the basis generator, a
branch of its own for each gate and moving the macro clock buffers off
the capture leaf's parent would each shorten it. Port budgets count from
the mean arrival, so the insertion costs only the derate on the part of
the tree that launch and capture do not share.

``scripts/clock_report.tcl`` reports insertion and skew per clock, mode
and corner, with the skew taken over register pins only. On r06 with the
sign-off parasitics it gave, in both modes:

=============  ========  =======  =======  =======  =======
Corner         Clock     Min      Mean     Max      Skew
=============  ========  =======  =======  =======  =======
ss_100C_1v60   clk       3.237    3.942    4.540    1.302
ss_100C_1v60   apb_pclk  3.866    3.879    3.887    0.021
tt_025C_1v80   clk       1.812    2.198    2.530    0.719
ff_n40C_1v95   clk       1.206    1.453    1.661    0.455
=============  ========  =======  =======  =======  =======

The figures of the release run are in runs/r08_signoff.rst.
