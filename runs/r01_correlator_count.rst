===============================================
R01: Correlator count from the placed partition
===============================================

The sizing parameter ``CORRELATORS_PER_LANE`` was set from placed partitions
at N = 8, 9 and 10, each built by ``make lane_pair-place`` from commit
ee4b706 with only N changed. The top figure is the placed top of the first top
placement (45,690 cells, 35,178 after synthesis), taken as the same for every N
because only the code generators' output width follows N.

The figures are before the clock tree and hold repair, as the specification
counts cells "as placed".

.. table:: Placed cells by N

   ===  ===============  ===============  ==============  ===================
   N    Partition cells  Partition util.  SLVT of cells   Total (8 x + top)
   ===  ===============  ===============  ==============  ===================
   8    24,853           53.8%            15.8%           244,514
   9    25,413           53.4%            17.2%           248,994
   10   26,556           53.8%            14.8%           258,138
   ===  ===============  ===============  ==============  ===================

N = 9 lies nearest the 248,000 cells of the specification (about 1,000 over,
against 3,500 under at N = 8), so ve_pkg now sets N = 9 and the test cases were
generated again for it. The correlation target becomes 16N = 144 per cycle.

The choice rests on the top's first placement, whose count can still move by
a few thousand cells as its RTL settles, and on the planned partition outline
derived afresh at each N. It is checked again at the first placed top built
from the final RTL.
