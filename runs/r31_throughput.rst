Run r31: frame change and LANES 4 throughput
============================================

Run r31 measured the throughput figures that the interface and the plan quote, with
``tests/throughput/measure.py`` from the working tree of the commit that adds it. The script
copies the frozen RTL, bench and model into ``build/throughput``, changes only the heights of
the workload case's two frames (and, for LANES 4, the top's ``LANES`` default), writes the case
with the copied model, and runs the bench's ``workload`` test with Verilator at 943 ps. The
workload holds ``patch_valid`` and ``pix_ready`` high and has no events. It took 131 s on four
cores.

The figures are the bench's own: ``group_cycles``, the largest interval between the first beats
of two groups of one frame after its first eight, and ``frame_change_cycles``, from the first
beat of the old frame's last group to the first beat of the new frame's ninth group, less
8 x 128 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Heights (old, new frame)
     - Verdict
     - group_cycles
     - frame_change_cycles
   * - lanes8_h32
     - 8
     - 32, 24
     - BENCH PASS
     - 110
     - 1,796
   * - lanes8_h38
     - 8
     - 38, 24
     - BENCH PASS
     - 110
     - 1,796
   * - lanes8_h40
     - 8
     - 40, 24
     - BENCH PASS
     - 110
     - 1,528
   * - lanes4_h8
     - 4
     - 8, 8
     - BENCH FAIL (group_cycles 154 over 128)
     - 154
     - 1,428
   * - lanes4_h9
     - 4
     - 9, 9
     - BENCH FAIL (same)
     - 154
     - 1,562
   * - lanes4_h40
     - 4
     - 40, 40
     - BENCH FAIL (same)
     - 154
     - 1,964
   * - lanes4_h32
     - 4
     - 32, 24
     - BENCH FAIL (same)
     - 154
     - 2,232 (3,256 from beat to beat)

Findings and the changes that followed:

- H = 32 and H = 38 have ``(H - 1) mod 24`` at most 13, the worst class of the plan's section
  Band movement, and give 1,796 cycles. H = 40 is not in that class. The plan and the README
  now give 1,796 at H = 32 and 38 in place of 1,440 and 1,528 at H = 40. The H = 40 case is
  byte for byte the committed workload case and repeats its figures (110, 1,528, 170,898 cycles).
- LANES 4 takes 154 cycles a group at every height, not the 146 that the plan gave. Its frame
  change at H = 32 is over the 2,000-cycle bound, and 2,024 cycles more than eight groups of 154.
  The interface now states that the throughput bounds are those of LANES 8 and gives these
  figures for LANES 4.

Not run or not judged: the LANES 4 runs stop at the bench's 128-cycle check, after the pixels
and the figures but before the counter check. The bench is built by the script, with a model of
the reset register's kit flop, the scan simulation's clock gate model and the kit's
``fakeram_256x128`` model with its write stored as written, as sign-off's bench stores it. The
RTL is the frozen one, without the releases' patches, which change no timing of the pipeline.
Each figure comes from one case.
