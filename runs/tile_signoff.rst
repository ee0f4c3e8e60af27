Tile sign-off
=============

Runs R1 and R2 of the release signed the same tile off again from a clean checkout, with the
release bars and the die-area goal of the frozen outline (at most
440,100 um2 against 440,045 um2), and with the twelfth bench run::

  PASS  bench        15 of 15 items passed, 330 s
  PASS  coverage     3 of 3 items passed, 347 s
  PASS  mutants      2 of 2 items passed, 468 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The mutant check caught 29 of 30 and 16 of 20 in control logic, against 28
of 30 and 14 of 20 below (``doc/verification.rst``). The layout and its
figures are unchanged. The earlier whole run follows.

``signoff run signoff/tile.toml`` passes whole on the routed tile: 16,859
synthesized cells, 19,703 placed cells without fill, die 470.7 x 933.4 um,
72% utilization. The run was made at the commit that removed the last
pending row of the tile, on the layout built from the tile RTL of the
write-back merge fix (``r02_write_back_merge.rst``), and its figures are in
``runs/signoff.csv``.

::

  PASS  equiv        5 of 5 items passed, 16 s
  PASS  lvs          9 of 9 items passed, 322 s
  PASS  slack        39 of 39 items passed, 326 s
  PASS  rtl          6 of 6 items passed, 344 s
  PASS  clocks       10 of 10 items passed, 387 s
  PASS  coverage     3 of 3 items passed, 432 s
  PASS  power        3 of 3 items passed, 490 s
  PASS  ir           2 of 2 items passed, 508 s
  PASS  gatesim      22 of 22 items passed, 510 s
  PASS  drc          3 of 3 items passed, 514 s
  PASS  mutants      2 of 2 items passed, 589 s
  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Figures
-------

=====================  ============  ===========  ===========
figure                 slow          typical      fast
=====================  ============  ===========  ===========
setup slack, func      +0.353 ns     +0.966 ns    +1.264 ns
setup slack, shift     +0.417 ns     +2.176 ns    +3.152 ns
hold slack, func       +0.294 ns     +0.167 ns    +0.086 ns
mean clock arrival     1.226 ns      0.768 ns     0.511 ns
=====================  ============  ===========  ===========

=======================  ===================
figure                   value
=======================  ===================
clock skew               0.118 ns
clock slew               54 ps
port skew                0.023 ns
power, workload          20.5 mW
static IR drop           0.33% (4.0 mV)
wire length              746,025 um
vias                     141,535
lines and branches       100% and 100%
mutants                  93% all, 70% control
=======================  ===================

How it got there
----------------

==============  ==================================  ===================================
check           first whole run                     fix
==============  ==================================  ===================================
structure       FAIL, constant ``de_count[3]``      port sized by the lane count
electrical      FAIL, 5 scan ports unbuffered       buffer on each scan port at stitch
function group  FAIL, the bench did not build       forks with their own done bits
mutants         FAIL, bench failed on the RTL as    write-back row built site by site
                the mutant check reads it
mutants         65% of control mutants caught       lane seeds written first, in
                                                    reverse
==============  ==================================  ===================================

The 64 compare points of ``rtl`` that rest on random cycles are bits of the
lanes' beta product registers. The metal density rules were not checked,
because the configuration does not ask for them.
