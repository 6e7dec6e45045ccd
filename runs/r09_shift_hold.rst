=============================================
r09: hold in scan shift
=============================================

.. ---------------------------------------------------------------------------
.. r09_shift_hold.rst : hold between the bridge and the core in shift
.. ---------------------------------------------------------------------------

1. Miss in r08
==============

Sign-off of r08 found hold misses in ``shift`` only, on 13 endpoints at ff
(worst -0.080 ns, TNS -0.605 ns) and 7 at tt (worst -0.047 ns). Every one
is a path from a bridge register on ``apb_pclk`` to a register block
register on ``clk``, for example ``u_apb_bridge.req_write_reg`` to
``u_regs.write_r_reg``, with the launch clock at 1.446 ns and the capture
clock at 1.836 ns at ff.

2. Cause
========

In scan shift the tester drives both clocks in phase at 20 MHz, so these
paths are synchronous and need hold. In ``func`` the clocks are
asynchronous and the functional constraints declare hold between them
meaningless. The flow's constraints were the functional ones with the mode
pins free, so no repair step saw these paths. The APB tree is matched to
the core clock's mean arrival at ss only, and the register block's leaves
lie deeper than the mean.

3. Fix
======

The flow constraints (constraints/bmx_flow.sdc) take back the two
functional hold exceptions between the clocks with
``unset_path_exceptions -hold``. Both clocks have their first edge at 0
in either mode, so the flow's hold requirement between them is the same
zero-offset one as in shift. Every hold repair of the flow (tree repair,
global route, ECO) now covers these paths, and sign-off still judges
``func`` with its own exceptions.

On the r08 tree-repair database with the new constraints, the placement
estimate at ff showed the shift paths at -0.10 ns (15 endpoints below 0).
On the r08 routed database the ECO stage's hold repair at ff, on its own
extraction, went from -0.177 ns (TNS -0.746 ns, including a reset
synchronizer input from the bridge) to +0.050 ns with 113 hold buffers.

4. Result
=========

Sign-off of run r09 (r09_signoff.rst) met hold in both modes at every
corner, with +0.011 ns at ff as the worst, and the two shift-mode rows left
the pending list.

=====================  ====================  ====================
Hold slack (ns)        r08                   r09
=====================  ====================  ====================
shift, ff              -0.080 (13 misses)    +0.011
shift, tt              -0.047 (7 misses)     +0.072
func, ff               +0.050                +0.011
=====================  ====================  ====================
