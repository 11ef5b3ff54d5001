r01 and r04: cell count at each transform length
================================================

The specification plans about 37,000 cells and lets the first synthesis choose ``FFT_LEN`` among 32, 64 and
128. Synthesis ran at the slow corner with the registers kept as written, once for each length, through
``make synth FFT_LEN=N`` (four threads each).

=========== ======================= ==========================
FFT_LEN     r01 (first assembly)    r04 (commit 634fb27)
=========== ======================= ==========================
32          38,701 cells, 9,139 reg 40,348 cells, 9,571 reg
64          46,267 cells, 13,639    47,919 cells, 14,087
128         66,679 cells, 23,296    69,780 cells, 23,932
=========== ======================= ==========================

The three transforms are most of the difference: at N = 64 they came to about 26,200 cells, against 18,500 at
N = 32. N = 32 is nearest the planned size in both runs, so the design's ``FFT_LEN`` is 32. Between r01 and
r04 the rotations and spectral products were split into byte partial products (r02), which added about
1,650 cells at N = 32.

The cost is detection gain. The cases were regenerated for 17-sample preamble halves, and the threshold's
reset value moved from 0x0280 to 0x0480 because noise reaches higher on the THRESHOLD scale at this length
(measurements in the specification, Size). The latency was derived again for N = 32 (specification,
Latency): 125 cycles, 133 with the largest carrier shift, against the limit of 520.

r01 ran on the RTL as first assembled, before any of it was committed; no commit holds exactly that RTL.
