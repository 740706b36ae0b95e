Hawea-RSP interface specification
=================================

Hawea-RSP takes the pulse series of one range gate at a time from the
data mover, stores it, removes ground clutter with a regression filter
whose order is chosen for each gate, and returns six radar moments for
the gate as one 128-bit record. This page specifies everything that you
can see at the ports and registers. The arithmetic is given exactly, and
the reference model in ``model/rsp_model.py`` computes the same numbers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - processing clock, 75 MHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     - register port clock, 25 MHz, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - sample handshake
   * - ``in_gate``, ``in_last``
     - in
     - 1, 1
     - ``clk_core``
     - gate and ray markers
   * - ``in_data``
     - in
     - 32
     - ``clk_core``
     - sample, I in bits 31:16 and Q in bits 15:0, two's complement
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - record handshake
   * - ``out_data``
     - out
     - 128
     - ``clk_core``
     - moment record
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - ``clk_cfg``
     - register request, write when ``cfg_we`` is high
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 12, 32
     - ``clk_cfg``
     - word address and write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``clk_cfg``
     - acknowledge and read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both clocks in scan shift
     - scan chains; ``scan_out`` is 0 while ``test_mode`` is 0

A transfer on a valid/ready port happens in each ``clk_core`` cycle in
which both signals are high at the rising edge. ``in_ready`` and
``out_valid`` do not depend on the inputs of the same cycle.

Sample stream
-------------

A gate of an N-pulse dwell is 2N samples in pulse order, H then V for
each pulse: H0, V0, H1, V1 and so on. N is 32, 64 or 128, set by the
``DWELL`` register. You mark the first H sample of every gate with
``in_gate``, and the final V sample of the last gate of a ray with
``in_last``. A ray holds up to 1,024 gates. Gates are numbered from 0
at the start of each ray, and the number counts every ``in_gate`` of the
ray, including gates that are later dropped. A ray of more than 1,024
gates continues with gate number 0 after gate 1,023.

The block accepts one sample in every cycle while ``in_ready`` is high.
``in_ready`` is low while the ring has no free slot for a new gate,
while the block is draining or drained, and during and after a core
reset until you clear ``DRAIN``. The ring holds 64 gates of 32 pulses,
32 of 64 or 16 of 128.

Input that breaks these rules is handled as follows. Each case sets
``STATUS.FORMAT_ERR``. A dropped gate produces no record and adds one to
``DROPPED``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``in_gate`` before the open gate has all 2N samples
     - the open gate is dropped, and the sample starts the new gate
   * - a sample without ``in_gate`` while no gate is open
     - the sample is discarded
   * - ``in_last`` on any sample but the 2N-th of a gate
     - the gate is dropped and the ray ends, so the next gate is gate 0
   * - a sample with ``in_gate`` while ``DRAIN`` is set and a gate is
       open
     - the open gate is dropped and the sample is discarded, without
       a gate number

After a core reset the block discards samples until the next ``in_gate``
and numbers that gate 0. Every ``rst_core_n`` must therefore also
restart the data mover at the first H sample of the first gate of a ray,
and gates that were in flight must be sent again.

Records
-------

Records leave in the order in which their gates were accepted, one for
each complete gate. Once ``out_valid`` is high, it stays high and
``out_data`` holds the record until the record is taken or a core reset
is asserted.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - ``Z``, reflectivity
     - signed, 1/256 dB
   * - 31:16
     - ``V``, radial velocity
     - signed, 32,768 is the Nyquist velocity (a phase of pi)
   * - 47:32
     - ``W``, spectrum width
     - unsigned, 65,536 is the Nyquist velocity, limited to 65,535
   * - 63:48
     - ``ZDR``, differential reflectivity
     - signed, 1/256 dB
   * - 79:64
     - ``RHOHV``, copolar correlation
     - unsigned, 65,536 is 1, limited to 65,535
   * - 95:80
     - ``PHIDP``, differential phase
     - signed, 32,768 is 180 degrees
   * - 105:96
     - ``GATE``
     - gate number in its ray
   * - 108:106
     - ``ORDER``
     - number of basis vectors removed in the final pass, 0 to 3
   * - 110:109
     - ``REFINE``
     - passes after the first, 0 to 3
   * - 111
     - ``LAST``
     - the gate closed its ray
   * - 112
     - ``FLOOR_H``
     - the H power was at or below the H noise
   * - 113
     - ``FLOOR_V``
     - the V power was at or below the V noise
   * - 127:114
     -
     - zero

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``. You raise
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and hold all
four until ``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack``
is high and is 0 after a write. You then lower ``cfg_req``, and the block
lowers ``cfg_ack``. A new request may start in the cycle after
``cfg_ack`` is seen low. While ``clk_core`` runs at least twice as fast
as ``clk_cfg``, ``cfg_ack`` rises at most 10 ``clk_cfg`` cycles after the
rising edge at which ``cfg_req`` was first high. It falls at most 4
cycles after ``cfg_req`` falls. Every request is performed exactly
once.

.. list-table:: Address map (word addresses)
   :header-rows: 1

   * - Address
     - Content
   * - 0x000 to 0x0FF
     - registers
   * - 0x400 to 0x4FF
     - basis table, one 32-bit word each
   * - 0x800 to 0xBFF
     - clutter map, one entry in bits 7:0 of each word
   * - others
     - unmapped

An address without a register or memory word, inside the register
range or outside every range, reads as 0, ignores writes and does not
set ``ACCESS_ERR``.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - 0 ``DRAIN``, 1 ``FULL_PASSES``
     - read-write
     - 0x1
     - ``DRAIN`` stops ingest after the open gate. ``FULL_PASSES``
       makes every gate take four passes.
   * - 0x001
     - ``STATUS``
     - 0 ``DRAINED``, 1 ``ACCESS_ERR``, 2 ``FORMAT_ERR``
     - read, write 1 to clear bits 1 and 2
     - 0x1
     - ``DRAINED`` is high while ``DRAIN`` is set and the block holds
       no gate or record. The error bits are sticky.
   * - 0x002
     - ``DWELL``
     - 1:0
     - read-write while drained
     - 0
     - N = 32, 64, 128 for 0, 1, 2. A write of 3 is ignored and sets
       ``ACCESS_ERR``.
   * - 0x003
     - ``NOISE_H``
     - 31:0
     - read-write
     - 0
     - H noise power of one pulse, in units of I squared plus Q squared
   * - 0x004
     - ``NOISE_V``
     - 31:0
     - read-write
     - 0
     - V noise power of one pulse
   * - 0x005
     - ``CSR_SHIFT``
     - 4:0
     - read-write
     - 12
     - clutter-to-signal threshold of the order rule
   * - 0x006
     - ``WIDTH_SHIFT``
     - 4:0
     - read-write
     - 12
     - clutter width threshold of the order rule
   * - 0x007
     - ``Z_CAL``
     - 15:0
     - read-write
     - 0
     - signed reflectivity offset, 1/256 dB
   * - 0x008
     - ``ZDR_CAL``
     - 15:0
     - read-write
     - 0
     - signed ZDR offset, 1/256 dB
   * - 0x009
     - ``RANGE_START``
     - 15:0
     - read-write
     - 0
     - unsigned range of gate 0, in any unit that ``Z_CAL`` allows for
   * - 0x00A
     - ``RANGE_STEP``
     - 15:0
     - read-write
     - 0
     - unsigned range increment from one gate to the next
   * - 0x00B
     - ``DROPPED``
     - 15:0
     - read, any write clears
     - 0
     - dropped gates, held at 65,535
   * - 0x0FF
     - ``ID``
     - 31:0
     - read
     - 0x48575253
     -

Unlisted register bits read as 0 and ignore writes.

Access rules
~~~~~~~~~~~~

``DWELL``, the basis table and the clutter map are used by every stored
gate, so they change only while ``STATUS.DRAINED`` is high. A write to
any of them at another time is ignored, and a read of the table or the
map returns 0. Either sets ``ACCESS_ERR``. Reads of ``DWELL`` are always
allowed. The other registers may be written at any time.
``FULL_PASSES`` is read once as the engine starts a gate, and
``CSR_SHIFT`` and ``WIDTH_SHIFT`` in each compare of the order rule, so a
gate in flight during a write can use the old value in some compares and
the new one in later ones. The other registers are read when the gate's
moments are computed. Where an event and a write meet in one
``clk_core`` cycle, the event wins: a ``FORMAT_ERR`` or ``ACCESS_ERR``
that occurs in the cycle of a clearing write stays set, and a gate
dropped in the cycle of a write to ``DROPPED`` leaves the count at 1.

Drain
~~~~~

To change the dwell length or a table, you

1. write ``CTRL`` with ``DRAIN`` set,
2. complete the open gate, if any, and keep taking records,
3. wait until ``STATUS.DRAINED`` reads 1,
4. write ``DWELL``, the table and the map,
5. write ``CTRL`` with ``DRAIN`` clear.

``in_ready`` stays high while a gate is open after step 1, and is low
from the moment no gate is open until step 5. ``DRAIN`` is set by every
core reset, so you load ``DWELL``, the table and the map and then clear
``DRAIN`` after each ``rst_core_n``. The memories keep their contents
through a reset, but the block makes no use of them until you clear
``DRAIN``.

Basis table and clutter map
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter uses three basis vectors. Word 2n of the basis table holds
basis value b0[n] in bits 15:0 and b1[n] in bits 31:16, and word 2n+1
holds b2[n] in bits 15:0, for pulse n. Bits 31:16 of the odd words are
stored but not used. Each value is a signed fraction with 15 fraction
bits. For the filter to be a projection, the vectors b0 to b2 must be
orthonormal over the N pulses. The model's function ``basis_table``
gives polynomial vectors of order 0 to 2.

Clutter map entry g belongs to gate g. Bits 2:0 give the seed order
(values above 3 count as 3), and bit 3 holds the order: with it set,
every pass of the gate keeps the seed order. Bits 7:4 are stored but not
used.

Processing
----------

All arithmetic is on integers. ``round(a / 2^s)`` means the floor of
``(a + 2^(s-1)) / 2^s``, and ``>>`` is an arithmetic shift toward minus
infinity. ``sat(a, w)`` limits a to a w-bit two's complement value.

Filter
~~~~~~

For polarization p (H or V) and pulse n, x_p[n] is the complex sample.
The coefficient of basis vector k (k = 0 to 2), computed separately for
the real and imaginary parts, is

    c_k,p = sat(round(sum_n b_k[n] * x_p[n] / 2^15), 20)

A pass of order q (0 to 3) forms the residual

    r_p[n] = sat(x_p[n] - round(sum_{k<q} c_k,p * b_k[n] / 2^15), 16)

and the sums, each exact in 40 bits,

.. list-table::
   :header-rows: 1

   * - Sum
     - Definition
   * - ``R0_H``, ``R0_V``
     - sum over n of abs(r_p[n]) squared
   * - ``R1_H``, ``R1_V``
     - sum over n = 1 to N-1 of r_p[n] * conj(r_p[n-1])
   * - ``CX``
     - sum over n of r_H[n] * conj(r_V[n])

Order selection
~~~~~~~~~~~~~~~

The clutter energy of basis vector k is
E_k = abs(c_k,H) squared + abs(c_k,V) squared. After a pass with
S = ``R0_H`` + ``R0_V``, the order rule gives the number of leading
vectors k = 0, 1, 2 (stopping at the first that fails) for which

    E_k * 2^16 > S * 2^T_k

where T_0 is ``CSR_SHIFT`` and T_k for k of 1 or more is
``WIDTH_SHIFT``. E_0 tests the clutter-to-signal ratio, and the higher
vectors test how far the clutter spectrum spreads.

The first pass uses the seed order. After each pass the rule gives the
next order, or with the hold bit set the same order. The gate is done
when the next order equals the order of the pass just made, when the
hold bit is set, or after the fourth pass. With ``FULL_PASSES`` set only
the fourth pass ends the gate. The record's sums are those of the last
pass.

Moments
~~~~~~~

``L(a)`` is a base-2 logarithm in units of 1/1024 for an integer a of 1
or more, and 0 for a below 1. With e the position of the leading one of
a, f the 16 bits below it (zeros appended where a has fewer), i = f >> 10
and t = f mod 1024,

    L(a) = 1024 * e + T[i] + ((T[i+1] - T[i]) * t >> 10)

with the table T[i] = round(1024 * log2(1 + i/64)) for i = 0 to 64.

``A(x, y)`` is the angle of x + jy and ``M(x, y)`` the log of its
magnitude, from a 16-step CORDIC. If x < 0, x and y are negated and the
angle starts at 32,768, else at 0. Both are shifted left by
s = max(0, 39 - e), where e is the position of the leading one of the
larger of abs(x) and abs(y) (s = 0 when both are 0). Then for
i = 0 to 15, if y >= 0 the step is x += y >> i, y -= x >> i,
angle += C[i], and otherwise x -= y >> i, y += x >> i, angle -= C[i],
using the values of x and y from before the step, with
C[i] = round(32768 * atan(2^-i) / pi). A is the final angle modulo 2^16
as a signed value, and M = L(x) - 1024 * s - 737, where 737 is
L of the CORDIC gain 1.6468 in the same units.

``X(l)`` for l < 0 is 2^(l/1024) in units of 1/65,536. With a = -l,
w = a >> 10, i = (a mod 1024) >> 4 and t = a mod 16, the mantissa is
m = G[i] - ((G[i] - G[i+1]) * t >> 4) with
G[i] = round(65536 * 2^(-i/64)), and X = min(65535, m >> w), or 0 for w
of 17 or more. X(l) for l >= 0 is 65,535.

With P_H = ``R0_H`` - ``NOISE_H`` * N and P_V likewise, ``FLOOR_H``
is set when P_H < 1, and P_H is then taken as 1 (likewise for V). With
l_H = L(P_H), l_V = L(P_V) and n = log2(N):

.. list-table::
   :header-rows: 1

   * - Field
     - Formula
   * - ``Z``
     - sat(round((l_H - 1024 n + 2 L(D)) * 49321 / 2^16) + ``Z_CAL``, 16),
       D = ``RANGE_START`` + GATE * ``RANGE_STEP``
   * - ``V``
     - A(``R1_H`` + ``R1_V``)
   * - ``W``
     - min(65535, round(isqrt(u * 2^16) * 196493 / 2^16)), with
       u = max(0, L(P_H + P_V) - M(``R1_H`` + ``R1_V``) - c_N) and
       c_N = 47, 23, 12 for N = 32, 64, 128
   * - ``ZDR``
     - sat(round((l_H - l_V) * 49321 / 2^16) + ``ZDR_CAL``, 16)
   * - ``RHOHV``
     - X(M(``CX``) - ((l_H + l_V) >> 1))
   * - ``PHIDP``
     - A(``CX``)

isqrt is the floor of the square root. The constant 49,321 is
10 log10(2) in units of 1/256 dB per 1/1024 of log2, scaled by 2^16,
and 196,493 is sqrt(2)/pi * sqrt(ln 2 / 1024) * 65536 / 256, scaled by
2^16, so that ``W`` is the pulse-pair width as a fraction of the Nyquist
velocity. c_N is log2(N / (N-1)) in units of 1/1024, because ``R1``
sums one product fewer than ``R0``.

Throughput
----------

In sustained traffic with every gate taking four passes, the block
needs at most 5N + 80 ``clk_core`` cycles per gate: 240 for N = 32,
400 for N = 64 and 720 for N = 128. At 75 MHz a 32-pulse dwell is
processed at more than 250,000 gates per second. Ingest takes one
sample per cycle, so a burst of gates fills the ring at 2N cycles per
gate until the ring is full.

Resets
------

Each reset is asserted asynchronously and must stay low for at least
160 ns, four ``clk_cfg`` periods and twelve ``clk_core`` periods,
whichever is longest, with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_core_n``
     - Clears all gates, sums and records in flight and every register
       to its reset value (``DRAIN`` set). ``in_ready``, ``out_valid``
       and ``cfg_ack`` are low from the assertion until after the
       release. A register request that is pending at the assertion gets
       no acknowledge during the reset and is performed once after it,
       because you still hold ``cfg_req``.
   * - ``rst_cfg_n``
     - Clears the ``clk_cfg`` side of the register port, so ``cfg_ack``
       is low until after the release. The core, its registers and the
       streams are not affected. A request that is pending at the
       assertion is performed completely or not at all, and is not
       acknowledged. A request held high through the reset, with its
       fields unchanged, is taken again after the release.
   * - both
     - the union of the two

After both resets are high, the register port takes a request once its
reset synchronizer has released, at the third ``clk_cfg`` rising edge.
A request raised earlier, even in the first cycle after the release,
waits and is performed once, and its ``cfg_ack`` still rises within the
10-cycle bound. For a request pending at a reset, the bound counts from
the first ``clk_cfg`` rising edge at which both resets are high. The
streams stay idle after a core reset until ``DRAIN`` is cleared.

Test mode
---------

``test_mode`` and ``scan_en`` are 0 in functional operation. With
``test_mode`` high, every clock gate is open and both resets reach the
flip-flops directly from their pins. With ``scan_en`` also high, the
eight scan chains shift from ``scan_in`` to ``scan_out``, clocked by
both clock ports driven from one tester clock of at most 25 MHz.

Chain 0 begins with the ``clk_cfg`` flip-flops and passes to
``clk_core`` once, through a lockup latch; chains 1 to 7 hold
``clk_core`` flip-flops only. The constraints give the tester 18 ns of
its 40 ns period on ``scan_in`` and ``scan_out``, counted from the mean
clock arrival of the clock of each chain's first flip-flop for
``scan_in``, and of ``clk_core``, which clocks the last flip-flop of
every chain, for ``scan_out``. Only the shift itself is timed: the
constraints hold ``scan_en`` high in the shift mode, so the functional
paths from ``clk_cfg`` to ``clk_core`` flip-flops have no hold check
there. A capture cycle (``scan_en`` low, ``test_mode`` high) that
pulses both clock ports together is timed by neither mode; pulse one
clock port at a time for capture.
