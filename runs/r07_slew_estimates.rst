=============================================
r07: wire estimates against extraction
=============================================

.. ---------------------------------------------------------------------------
.. r07_slew_estimates.rst : why repair left slew misses for the routed design
.. ---------------------------------------------------------------------------

1. Cause
========

Run r06 ended with 407 pins over the SDC's 0.5 ns transition at ss
(worst 1.063 ns at ``_069539_/A1``) and 35 at tt, although every repair
step before routing had met the limit with a margin of 10% on its own
estimates. Two causes were found.

The estimates used the platform's per-layer capacitance. A least-squares
fit of every routed net of 20 um or more in r06 (25,872 nets) to its wire
length on each layer, against the capacitance that the sign-off
extraction gave at ss (``python3 scripts/fit_layer_rc.py SPEF DEF``), gave
the figures below. The estimates read up to 32% low on met4 and 23% low on
met2, the layer that placement estimates assume for every signal wire.

=======  =======================  =======================
Layer    Estimate (fF per um)     Fitted (fF per um)
=======  =======================  =======================
met1     0.1724                   0.1788
met2     0.1362                   0.1673
met3     0.2150                   0.2213
met4     0.1481                   0.1949
=======  =======================  =======================

The second cause is the repeaters that repair adds late. They are placed
on estimates, and their routed wires run longer than the estimate, so a
net that repair left at 0.45 ns can come out over 0.5 ns after routing.
No repair ran on extracted parasitics before the ECO stage existed.

2. Fix
======

The flow's setup now uses the fitted capacitance for every estimate, and
the ECO stage repairs slew, setup and hold on parasitics that it extracts
itself as the sign-off command does (OpenRCX, the kit's max rules at ss,
min rules at ff). On a copy of r06 one ECO round brought the slew count at
ss from 407 to 233 (156 of them clock-tree pins, which the ECO leaves to
the tree), and in the release run r08 the stage's own count fell from 137
data and 13 clock-tree pins to 87 and 13 (runs/r08_signoff.rst). The
misses left are wires that the ECO's own repeaters made, whose routed
length again exceeds the estimate that placed them. A second ECO round
repairs those on their extracted wires, and its estimate still left 32 data
pins in r08. It was stopped for time, and the class stays open.
