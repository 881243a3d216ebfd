R01: first synthesis of the partition
=====================================

The first synthesis of the complete partition RTL at ``LAGS`` = 16, at SS with
LVT and RVT cells, gave 28,193 cells and 6,420 registers, 8% over the planned
26,000. Most of it sat in the five lag chains: 16 taps, 16 complex multipliers
and 32 pre-accumulators of 15 bits with their dump registers each.

Two changes in ``lag_chain`` and ``own_delay`` followed, without any change of
function:

- Every product part is a sum of two odd terms, so it is even, and bit 0 of a
  pre-accumulator is always 0. The pre-accumulators and dump registers now
  hold half the sum in 14 bits, and the drain doubles it.
- The kit's scan flops have only an inverted output. Odd taps, odd
  ``own_delay`` stages and the dump registers hold complements, which removes
  the inverter behind most flops.

============== ========== ==========
Figure         Before     After (R02)
============== ========== ==========
cells          28,193     24,937
registers      6,420      6,097
============== ========== ==========

The bench passed all twelve runs before and after.
