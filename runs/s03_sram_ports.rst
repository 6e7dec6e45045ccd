==============================================
s03: how the block uses the SRAM macros' ports
==============================================

.. ---------------------------------------------------------------------------
.. s03_sram_ports.rst : port use of the SRAM macros in the bench's runs
.. ---------------------------------------------------------------------------

1. Run
======

The decks of run s02 read wrong values at ss_100C_1v60 in three cases:
with port 0 writing the row that port 1 reads on the same edge, with
port 0 writing another row, and with port 0 idle
(runs/s02_sram_read_views.rst). This run counts which of these cases the
block meets. ``make sram_ports`` (tb/sram_ports.sh, commit 47e8e55) builds
the bench with a monitor (tb/sram_ports.sv) bound to each of the seven
``bmx_sram`` instances, makes the twelve runs of tb/run.sh, and sorts each
read on port 1 by what port 0 does on the same rising edge. The macro has
128 rows of two words, and ``addr[0]`` selects the word in the row. The
monitor does not take part in the bench's pass or fail, and every run
passed with it bound.

2. Result
=========

The counts are the sums over the seven macros of each run.

====================================  ==========  =========  ==========  ==========  =========
Run                                   Reads       Same word  Other word  Other row   Port 0
                                                             of the row              idle
====================================  ==========  =========  ==========  ==========  =========
workload                              230,547     0          0           214,770     15,777
cases k16_auto,k2_held,k7_custom,...  606,066     0          636         575,100     30,330
cases back_to_back,singular,pa_re...  964,215     0          1,560       946,674     15,981
cases length                          1,180,452   0          393,348     590,010     197,094
cases binner                          1,780,606   0          593,400     890,084     297,122
reset_core                            20,359      0          864         17,133      2,362
reset_apb                             13,640      0          4,722       6,836       2,082
reset_both                            11,591      0          2,640       5,004       3,947
pacing_k2                             40,758      8,978      1,776       22,200      7,804
pacing_k4                             56,316      0          0           47,036      9,280
bin_clear                             43,827      63         6,660       30,908      6,196
ordering                              90,072      0          2,124       65,220      22,728
all                                   5,038,449   9,041      1,007,730   3,410,975   610,703
share of all reads                    100%        0.18%      20.00%      67.70%      12.12%
====================================  ==========  =========  ==========  ==========  =========

The block meets every case. A fifth of the reads come with port 0
writing the other word of the same row, mostly in the long records of
the ``length`` and ``binner`` cases, where a lane reads one word of a row
while it writes the other; reads of the word that port 0 writes on the
same edge occur only at K = 2 (``pacing_k2``) and in ``bin_clear``. Two
thirds come with port 0 writing another row, and an eighth with port 0
idle. The workload run alone has no read in the same row.

3. Conclusion
=============

The decks fail with port 0 in another row and with port 0 idle as well
as in the same row, so no schedule of the two ports, such as keeping
port 0 out of the row that port 1 reads, would remove the wrong reads at
ss. The fix lies in the macro, and the item stays open
(``sram_read_sense``). The counts describe the bench's stimulus, not a
field workload.
