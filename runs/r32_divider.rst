r32: the clock divider beside the clock's entry (two studies)
============================================================

Cause
-----

In the release run r30 (as in r28) the latest sinks of ``clk`` are the clock
divider's three registers, 500.1 ps late at SS, against 483.8 ps for the next
ones (the crossbar's lane 2 write registers); in the r31 study they were
521.9 ps late and set its worst hold miss, which the flat timing report now
names (``Worst paths``, r30 record): ``scan_in[3]`` into the divider's phase
register, -8.8 ps. The global placer puts the divider at the north end of the
channel between the lane columns, and its leaf buffer there hangs 120 um from
its branch of the tree. Read on the r28 top's final database::

    u_clock_div/phase$_DFF_P_ at (258.66, 331.29)
      clkbuf_leaf_22_clk_regs     BUFx12_ASAP7_75t_SL   (259.1, 311.9)
      clkbuf_2_3_0_clk_regs       BUFx12_ASAP7_75t_SL   (252.6, 190.3)
      clkbuf_1_1_0_clk_regs       BUFx12_ASAP7_75t_SL   (224.6, 205.5)
      clkbuf_0_clk_regs           BUFx24_ASAP7_75t_SL   (189.5, 205.5)

Change
------

Before the top's tree is built (``flow/slough_nrx/cts.tcl``), the divider's
registers and logic, but not its clock gate, move into the crossbar band, 3 um
above the south lanes and 8 um west of the clock pin, beside the point where
the clock enters the band; the detailed placement after the tree legalizes
them. The tree stage then logged::

    [INFO FLW-0038] clock divider: 8 cells moved to (250.0, 149.9) um

Two studies ran side by side from the tree stage on (8 threads each, 56 and
64 minutes): r32a on the r31 pin place (branch ``clkpin``, 448fec6, on the
r28 lane and r27 head), as a further attempt at the ``clk`` pin's place, and
r32b on the released floorplan (branch ``divider``, 1f484af, on the r30 lane
and head), as a further attempt at the skew. Each was timed by ``make
flat-timing`` with its worst-path report, and checked by the floorplan check
(``runs/excerpts/r32_study_flat_timing.txt``).

Results
-------

.. list-table:: flat timing at SS, functional mode (ps)
   :header-rows: 1

   * - figure
     - r30 (release)
     - r31 study
     - r32a
     - r32b
   * - setup
     - +17.5
     - +17.3
     - **-36.5**
     - +17.3
   * - hold (SS / TT / FF)
     - +4.4 / +6.1 / +3.2
     - -8.8 / -1.3 / -2.4
     - +3.9 / +9.9 / +4.1
     - +4.3 / +11.1 / +5.6
   * - ``clk`` insertion and skew
     - 500.1, 142.9
     - 521.9, 162.4
     - 494.9, 132.0
     - 502.3, 141.9
   * - the top's own registers, span
     - 121.5
     - 132.1
     - 113.8
     - 113.7
   * - ``clk_ctl`` insertion and skew
     - 506.9, 89.4
     - 523.5, 106.6
     - 584.2, **150.2**
     - 522.6, **102.6**
   * - ``pin_sides`` (final-check)
     - FAIL, 46.6 um
     - PASS, 42.0 um
     - PASS, 42.0 um
     - FAIL, 46.6 um

The divider is no longer the latest sink in either study, and in r32a the
hold misses of r31 are gone: the ``scan_in[3]`` path and the head's weight
outputs into the station now hold at every corner. But neither study is
better as a whole:

- In r32a the divided clock came out late and wide. At the tree stage its
  gate's 257 registers were read at 515.4 ps against 498.2 ps in r28, and after
  routing one leaf of nine AXI4-Lite handshake registers (``bvalid_q``,
  ``write_ready_q``, ``rvalid_q`` and others) was at 584 ps. The ECO's clock
  pass then padded eleven of the twelve ``clk_ctl`` leaves toward that late
  end (``means up to 570.9 ps; 11 leaves below 540.9 ps padded``), which moved
  the mean arrival that the port budgets count from, and the AXI4-Lite write
  inputs missed setup by up to 36.5 ps through a chain of hold buffers. The
  top's own final report agrees (setup -36.5 ps at SS). Traced on the final
  database, the late leaf, at the north end of the channel between the lane
  columns (its buffer at (261.2, 300.8) um), hangs from a branch buffer at
  (187.5, 198.2) through a repair buffer (``wire5369``), about 150 um of
  wire; in r30 the same leaf's branch buffer stood at (231.0, 214.7), with no
  repair buffer between. Why the gate's clock came 17 ps later was not
  traced.
- In r32b the latest sink is now one of the crossbar's lane 1 write registers
  (502.3 ps), and the skew is 141.9 ps; the top's own registers still span
  113.7 ps. The divided clock's skew rose to 102.6 ps, over its 100 ps. The
  top's final report read +60.9 ps setup and +25.7 ps hold at SS, +10.3 ps
  hold at FF.
- In both, the ECO's clock pass again padded partition pins with one coarse
  delay buffer that overshot: in r32a lane 2 went from 19.0 ps before the head
  to 7.9 ps after it, and in r32b lanes 1 and 2 from 15.9 and 17.8 ps before
  the head to 4.5 and 7.6 ps after it.

Neither study is adopted, and no ``signoff`` run was made on them. What they
show: moving the divider removes it as the latest sink, but each new tree
re-seeds the top's register and ``clk_ctl`` subtrees, whose spread (about
114 ps for the top's registers alone) and the partitions' own spans (about
95 ps each in the flat reading) keep the skew far above 100 ps. The ``clk``
pin's place can meet its check with the flat hold met (r32a), but only once
the divided clock's tree is balanced on its own; the ECO's clock pass balances
the ``clk_ctl`` leaves toward the latest one, which here was an outlier.
