Release 1.6: the corner hop's output hold
=========================================

Release 1.6 mends one hop path of release 1.5's top that fell short of the slice's output hold
budget. The RTL, the slices, the constraints, the budgets, the limits and the top's flow up to
its routed hold rounds are release 1.5's, and the layout is release 1.5's up to that point, byte
for byte. The top's flow gains one stage after the routed hold rounds, which in this release
resizes one buffer and routes its two nets again.

The miss
--------

The flat timing of release 1.5's release run (commit c5f69a0) reads one corner hop output short
of the 40 ps output hold budget at FF, at the launching register's early arrival, at both grades
and in both modes::

    hop ports: 7220 hop paths checked, 1 over a slice budget, 0 within the budgets but failing flat
    u_slice2 to u_slice3   func  fast hold    441     78.6     -0.4     18.8     31.0     1     0  u_slice3/in_write_word[50]

The path through it meets flat timing with +107.2 ps (+78.6 ps is the hop's worst path, into
``u_slice3/in_write_word[50]``). The hop hold parts name the output::

    launch    pin                    capture   edge     early   offset     half     data   clk_q cells hold   margin
    u_slice2  out_best0[7]           u_slice3  rise   -17.045    2.177   19.222   56.654  31.262     2    0   -0.391
    u_slice1  out_best0[7]           u_slice2  fall   -16.595    2.177   18.772   57.579  32.851     2    0    0.983

Cause
-----

The clock part is not the cause. ``u_slice2``'s registers sit later in the top's tree than
``u_slice1``'s, so the derate spread (half) is 0.45 ps wider, but release 1.4's top gives the same
output an early part of -17.083 ps against -17.045 ps here, and met the budget.

The load is. In ``u_slice0``, ``u_slice1`` and ``u_slice3`` to ``u_slice6``, ``out_best0[7]`` drives
1.36 to 1.37 fF of wire and the next slice's pin (0.87 to 1.00 fF). On the corner hop each output drives a top buffer, and a timing repair before
routing in release 1.5's layout had put a BUFx2 (LVT) one micron from ``u_slice2``'s pin, with 0.29 fF of
wire and 0.47 to 0.60 fF of input: 0.9 fF in all, less than the 1 fF that the slice's own hold
repair assumes on its hop outputs (``set_load -min 1`` in the flow's mode of the slice
constraints). Its rising edge came 0.9 ps earlier than the falling edge that limits the other
copies, and fell 0.39 ps short of the budget. In release 1.4's top, rebuilt from commit 6605114 on
this machine for the comparison, the same output drove a BUFx3 (RVT) 7 um away, 1.96 fF of wire
and 0.53 to 0.69 fF of input, and met the budget by 0.6 ps with its falling edge.

The fix
-------

The top's flow now times the routed top flat at FF in func and shift after the hold rounds, with
the slice's netlist and SPEF in every copy, as the flat timing does (``scripts/hop_hold_parts.tcl``
in ``flow/kamsack_lpm/level.mk``). An output short of its budget gets a heavier top buffer as its
load (``flow/kamsack_lpm/eco_hop_hold.tcl``): the smallest buffer of the same threshold voltage
whose input slows the pin, in the slice's fast view, by the shortfall and 1 ps more. The buffer
is legalized with every other cell locked, its two nets are routed again, and the round is timed
again, at most three rounds. The stage only adds load. A capture margin short of an input
budget would need delay on the top wire and is only listed.

On release 1.5's routed top the stage gave::

    round 1: 1 slice outputs short of the output hold budget
      u_slice2/out_best0[7]     -0.39 ps  rebuffer1109 BUFx2_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, early arrival +2.50 ps in the view
    round 1: 1 buffers resized, 2 nets routed again
    round 2: 0 slice outputs short of the output hold budget
    no change, the routed database is kept

The smaller candidates read 0.14 to 1.02 ps in the view (BUFx4f 0.65 ps, BUFx6f 1.02 ps, BUFx10
and BUFx12 0.98 and 0.97 ps, read again in a scratch session), short of the 1.39 ps asked, so the
stage took the BUFx12f, whose input is about twice theirs. Legalized one row lower, 1.6 um to the west, it
leaves the pin 0.59 fF of wire and 2.18 to 2.71 fF of input. The router reported no violation.
Against release 1.5's final DEF the only changes are that cell, its two nets and the fillers
where it stood and where it went (three taken out, four put in).

Before and after
----------------

Release 1.5 is its release run at c5f69a0, release 1.6 its release run (below). Both grades read
the same hold figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - load of ``u_slice2/out_best0[7]`` (wire and input)
     - 0.29 and 0.47 to 0.60 fF, BUFx2 (LVT)
     - 0.59 and 2.18 to 2.71 fF, BUFx12f (LVT)
   * - its launch margin at FF, early arrival (edge)
     - -0.39 ps (rise)
     - +0.81 ps (fall)
   * - its flat hold slack at FF
     - +107.2 ps
     - +99.7 ps
   * - hop paths short of the output hold budget at FF, both grades (func, shift)
     - 1 and 1
     - 0 and 0
   * - corner hop at FF: launch, mid and capture margins
     - -0.4, 18.8 and 31.0 ps
     - +0.8, 20.0 and 31.0 ps
   * - corner hop at SS, hold: launch and mid margins
     - 46.8 and 76.5 ps
     - 49.7 and 79.4 ps
   * - every other row of the hop table, and every worst flat slack, at both grades
     - 
     - unchanged

The output's setup margin at SS at 1.3 GHz, read at the late arrival, went from +62.2 to
+56.7 ps. The corner hop's worst setup path, into ``u_slice3/in_key1[56]``, stays at -4.5 ps. Sign-off's figures of the top moved by the one buffer alone: cell area +0.19 um²,
workload power +0.5 uW, wire length +2.5 um, setup slack +0.003 ps. The hop allowance report
reads the same in both releases.

Release run
-----------

The release run is commit 9e45ac8, from a clean clone with an empty build folder: ``make
signoff`` with eight threads (06:56:44 to 08:19:33 UTC, 23 December, 1 h 23 min, every step
ended with exit 0, with scratch simulations of the interface bounds running beside it), then ``make
signoff-release.lpm_slice`` and ``make signoff-release.lpm_slice_1300``. The top's final DEF
is byte for byte that of the trial build in which the stage first ran (SHA-256
``f9337a34...``), and the slice's is release 1.5's (``409d34a5...``).

* ``lpm_slice`` and ``lpm_slice_1300``: SIGNOFF PASS, 29 checks passed each, and SIGNOFF PASS
  in the command's release run of each. Every figure but the simulation's run time equals
  release 1.5's.
* ``kamsack_lpm`` and ``kamsack_lpm_1300``: SIGNOFF OPEN on the two drop rows of the pending
  list alone, 30 and 29 checks passed, the record check among them::

      OPEN  ir           0 of 2 items passed, 1159 s
              fail drop/VDD: 5.0461 % (at most 2), 35.3 mV at u_slice1 (261.048, 98.28) [open: tool: ...]
              fail drop/VSS: 4.6136 % (at most 2), 32.3 mV at u_slice6 (592.176, 328.32) [open: tool: ...]
      SIGNOFF OPEN kamsack_lpm (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
      SIGNOFF OPEN kamsack_lpm_1300 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

  At 1.3 GHz the rows read 5.4293% and 4.9639%, as in release 1.5. Mutants 100% and 95%.
* The hop hold stage, from ``reports/eco_hop_hold.txt``, as in the trial above.
* Flat timing at both grades, in func at FF::

      hop ports: 7220 hop paths checked, 0 over a slice budget, 0 within the budgets but failing flat
      u_slice2 to u_slice3   func  fast hold    441     78.6      0.8     20.0     31.0     0     0  u_slice3/in_write_word[50]

  At 1.2 GHz setup +91.7 ps (func) and +249.7 ps (shift) at SS, hold +17.4 ps at SS and +5.4 ps
  at FF; at 1.3 GHz setup +27.6 and +185.6 ps, with the three hop paths over an output setup
  budget of release 1.5 (the corner hop at -4.5 ps, two out of ``u_slice7`` at -0.9 ps). Every
  head line and every group summary of the eight flat reports equals release 1.5's.
* Every other step passed. ``make kamsack_lpm.ir-share`` read 1.724% and 1.597%, ``make
  kamsack_lpm.ir-share-spec`` 1.256% and 1.164%. The hold buffer and clock depth reports equal
  release 1.5's (762 and 316 hold buffers, 3 of 574 and 1 of 169 chains that would keep 5 ps
  without their buffers).

The changed rows of ``make release-table`` (release 1.5's build against this one, both
grades)::

    | hop paths short of the output hold budget at FF, read at the early arrival at 1.2 GHz | flat (func, shift) | 1 and 1 | 0 and 0 |
    | hop paths short of the output hold budget at FF, read at the early arrival at 1.3 GHz | flat (func, shift) | 1 and 1 | 0 and 0 |

Not checked
-----------

* The stage sizes the load in the slice's fast view, which read +2.50 ps for the BUFx12f;
  flat timing then read the output's margin 1.2 ps better, with its falling edge now the
  limit. The 1 ps that the stage aims for is not a flat margin.
* The stage mends launch margins alone, by load. A capture margin short of an input budget
  would stay as it is, listed in the stage's report.
* The stage reads the budgets of the 1.3 GHz grade. The output hold budget is 40 ps at both.
* Release 1.4's top was rebuilt from its commit on this machine to compare the load. Its DEF
  was not compared with release 1.4's release run, whose record gives no digest.
* The pending list's two drop reasons were brought up to release 1.6 after the release commit;
  only their text changed.
