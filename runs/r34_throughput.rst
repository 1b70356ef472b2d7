Run r34: frame change over candidate seeds and pclk phases
=========================================================

Run r34 repeated run r31's throughput measurement with the frames' random candidate positions
and the phase of ``pclk`` against ``clk`` varied, since r31's figures each came from one case.
``tests/throughput/measure.py`` (as committed with this record) copies the frozen RTL, bench and
model into ``build/throughput``, changes the heights of the workload case's two frames, the seed
of its candidate positions (``Case("workload", seed)``) and, for LANES 4, the top's ``LANES``
default, and makes the bench's ``pclk`` start offset (3.217 ns) a plusarg of the copy. Each
class runs with seeds 1 to 16 and ``pclk`` offsets of 3.217, 0.400 and 5.550 ns, 48 runs, with
``patch_valid`` and ``pix_ready`` held high and no events, in Verilator at 943 ps. The class
``lanes8_h40_24`` is the committed workload case (seed 1, offset 3.217 ns): the script checks
that its frames equal ``tests/cases/workload`` byte for byte and that it repeats the bench's
figures (110, 1,528, 170,898 cycles). 289 runs took 8 min 32 s on four cores, beside run r33.

Figures, as the script prints them (``frame_change_cycles`` is the bench's figure, from the
first beat of the old frame's last group to the first beat of the new frame's ninth group, less
8 x 128; ``frame_change_raw_cycles`` is the interval itself; ``frame_change_over_groups`` is the
interval less eight groups at the class's ``group_cycles``):

.. code-block:: text

   CLASS lanes8_h40_24 LANES 8, H 40 then 24, 1 runs: BENCH PASS
   FIGURE lanes8_h40_24 group_cycles 110
   FIGURE lanes8_h40_24 frame_change_cycles 1528
   FIGURE lanes8_h40_24 frame_change_raw_cycles 2552
   FIGURE lanes8_h40_24 frame_change_over_groups 1672
   CLASS lanes8_h32 LANES 8, H 32 then 32, 48 runs: BENCH PASS
   FIGURE lanes8_h32 group_cycles 110
   FIGURE lanes8_h32 frame_change_cycles 1796 to 1802
   FIGURE lanes8_h32 frame_change_raw_cycles 2820 to 2826
   FIGURE lanes8_h32 frame_change_over_groups 1940 to 1946
   CLASS lanes8_h38 LANES 8, H 38 then 38, 48 runs: BENCH PASS
   FIGURE lanes8_h38 group_cycles 110
   FIGURE lanes8_h38 frame_change_cycles 1796 to 1806
   FIGURE lanes8_h38 frame_change_raw_cycles 2820 to 2830
   FIGURE lanes8_h38 frame_change_over_groups 1940 to 1950
   CLASS lanes8_h40 LANES 8, H 40 then 40, 48 runs: BENCH PASS
   FIGURE lanes8_h40 group_cycles 110
   FIGURE lanes8_h40 frame_change_cycles 1528 to 1536
   FIGURE lanes8_h40 frame_change_raw_cycles 2552 to 2560
   FIGURE lanes8_h40 frame_change_over_groups 1672 to 1680
   CLASS lanes4_h8 LANES 4, H 8 then 8, 48 runs: BENCH FAIL group_cycles 154 over 128
   FIGURE lanes4_h8 group_cycles 154
   FIGURE lanes4_h8 frame_change_cycles 1428 to 1430
   FIGURE lanes4_h8 frame_change_raw_cycles 2452 to 2454
   FIGURE lanes4_h8 frame_change_over_groups 1220 to 1222
   CLASS lanes4_h32 LANES 4, H 32 then 32, 48 runs: BENCH FAIL group_cycles 154 over 128
   FIGURE lanes4_h32 group_cycles 154
   FIGURE lanes4_h32 frame_change_cycles 2232 to 2234
   FIGURE lanes4_h32 frame_change_raw_cycles 3256 to 3258
   FIGURE lanes4_h32 frame_change_over_groups 2024 to 2026
   CLASS lanes4_h40 LANES 4, H 40 then 40, 48 runs: BENCH FAIL group_cycles 154 over 128
   FIGURE lanes4_h40 group_cycles 154
   FIGURE lanes4_h40 frame_change_cycles 1964 to 1968
   FIGURE lanes4_h40 frame_change_raw_cycles 2988 to 2992
   FIGURE lanes4_h40 frame_change_over_groups 1756 to 1760

Findings:

- Two frames of ``H = 32`` back to back take 1,796 to 1,802 cycles over eight groups of 128,
  two of ``H = 38`` 1,796 to 1,806, and two of ``H = 40`` 1,528 to 1,536. r31's 1,796 at
  ``H = 32`` and 38 was the least of these. Every run meets the 2,000-cycle bound.
- LANES 4 between two frames of ``H = 32``: 3,256 to 3,258 cycles from beat to beat, 2,024 to
  2,026 more than eight groups of 154.
- Within one seed the three ``pclk`` offsets gave the same figures in every class, so here the
  spread comes from the candidate positions only. The spans hold for these 48 cases; other
  frames may move a figure by a few cycles more.
- The interface, the plan and the README now give these spans in place of r31's single figures.

The script was seen to fail on a bad input: a copy of it that expected 170,899 cycles of the
workload case ended with ``THROUGHPUT FAIL lanes8_h40_24: cycles 170898, the bench's workload
gives 170899`` and exit status 1 (the message's wording has since been made plainer).

Not run or not judged: as in r31, the LANES 4 runs stop at the bench's 128-cycle check, after the
figures but before the counter check, and the RTL is the frozen one without the releases'
patches, which change no timing of the pipeline.
