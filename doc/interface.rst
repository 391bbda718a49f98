.. ============================================================================
.. interface.rst
.. Ports, registers, number format and behaviour of the engine
.. ============================================================================

=====================================
Abergele-LDL interface specification
=====================================

1 Function
==========

Abergele-LDL keeps the LDL factor of the 4x4 interference-plus-noise
covariance of every resource block (RB) and, for each tone, sends the factor
of the covariance plus the tone's four layer channel outer products to the
detector. The tone's factor is obtained by four rank-one updates of the
stored factor. The stored factor is not changed by a tone.

The factor is kept in division-free form. A covariance ``R`` is written as

.. code-block:: text

   R = Lb * inv(D) * Lb^H,    Lb = L * D

where ``L`` is unit lower triangular and ``D`` is the real diagonal of
pivots. The diagonal of ``Lb`` equals ``D``, so only ``D`` and the six
entries of ``Lb`` below the diagonal are stored and sent. The first column of
``Lb`` is the first column of ``R``, and every entry of ``Lb`` is a Schur
complement entry, so it has the scale of the covariance itself.

The engine has eight lanes. RB ``n`` (0 to 2047) belongs to lane ``n mod 8``
and is held there at macro address ``n div 8``.

2 Number format
===============

2.1 Word formats
----------------

Every value at the ports is a 16-bit two's complement integer. The formats
are listed in the following table.

=====================  ==========  ===========  ========================
Quantity               Format      LSB          Range
=====================  ==========  ===========  ========================
Covariance entry       Q3.12       2^-12        -8 to 8 - 2^-12
Channel vector entry   Q3.12       2^-12        -8 to 8 - 2^-12
Pivot ``D``            Q3.12       2^-12        2^-12 to 8 - 2^-12
Factor entry ``Lb``    Q3.12       2^-12        -8 to 8 - 2^-12
Update weight ``T``    UQ1.15      2^-15        0 to 1 (internal only)
=====================  ==========  ===========  ========================

A complex value occupies 32 bits, the real part in the lower 16 bits and the
imaginary part in the upper 16 bits.

2.2 Word layout
---------------

A covariance beat and a factor both hold 16 values of 16 bits. Value ``i``
occupies bits ``16i+15`` to ``16i``.

=======  ===============================  ===============================
Values   Covariance beat                  Factor
=======  ===============================  ===============================
0 to 3   ``R00``, ``R11``, ``R22``,       ``D0``, ``D1``, ``D2``, ``D3``
         ``R33`` (real)
4, 5     ``R10`` (re, im)                 ``Lb10`` (re, im)
6, 7     ``R20``                          ``Lb20``
8, 9     ``R30``                          ``Lb30``
10, 11   ``R21``                          ``Lb21``
12, 13   ``R31``                          ``Lb31``
14, 15   ``R32``                          ``Lb32``
=======  ===============================  ===============================

Only the lower triangle of the covariance is sent. A layer-pair beat holds
two channel vectors of four complex entries. Layer ``2b`` is in bits 127 to 0
and layer ``2b+1`` in bits 255 to 128 of beat ``b`` of the tone. Entry ``i``
of a vector occupies bits ``32i+31`` to ``32i`` of its half.

A factor leaves the engine in two 128-bit beats: bits 127 to 0 of the factor
first (``D0`` to ``D3``, ``Lb10``, ``Lb20``), then bits 255 to 128.

2.3 Arithmetic primitives
-------------------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right, so
rounding adds half an LSB and then shifts (round half up). ``sat16(x)`` clamps
``x`` to -32768 to 32767. Every ``sat16`` that changes its argument raises the
overflow flag of the tone or covariance being processed.

* ``rnd12(x) = (x + 2048) >>> 12``.
* Complex product ``a * b``: real ``ar*br - ai*bi``, imaginary
  ``ar*bi + ai*br``, exact.
* ``recip(X)`` for ``1 <= X <= 32767`` returns a pair ``(Y, n)`` with
  ``1/X`` close to ``Y * 2^-(16+n)``:

  .. code-block:: text

     n   = floor(log2(X))                       0 to 14
     M   = X << (14 - n)                        2^14 <= M < 2^15
     i   = (M >> 8) - 64                        0 to 63
     f   = M & 255
     K(i) = (2^22 + (64 + i) div 2) div (64 + i)  for i = 0 to 64
     Y   = K(i) - (((K(i) - K(i+1)) * f + 128) >> 8)

  ``K`` is the table of ``2^16 * 64 / (64 + i)`` rounded to the nearest
  integer, so ``K(0) = 65536`` and ``K(64) = 32768``. The relative error of
  ``Y`` is below 2^-13.
* ``scale(v, Y, n) = sat16((v * Y + 2^(n+3)) >>> (n+4))`` applied to each
  part of a complex ``v``. This is ``v / X`` in Q3.12.

2.4 Column step
---------------

The column step is the scalar recurrence of an update. Its inputs are the
leading entry ``p`` of the update vector, the pivot ``D`` before the update
(``1 <= D <= 32767``) and the weight ``T``.

.. code-block:: text

   M2  = pr*pr + pi*pi                          exact, at most 2^31
   M2r = (M2 + 128) >> 8                        LSB 2^-16
   E   = (T * M2r + 2^18) >> 19                 LSB 2^-12
   D'  = D + E, clamped to 32767 (overflow)
   (Y , n ) = recip(D)
   (Y', n') = recip(D')
   T'  = min(32768, (T * D * Y' + 2^(15+n')) >> (16+n'))
   U   = (sat16((T*pr + 2^14) >>> 15), sat16((-T*pi + 2^14) >>> 15))
   Q   = scale(p, Y, n)

``U`` is ``T * conj(p)`` and ``Q`` is ``p / D``. The new pivot is ``D'`` and
the weight of the next column is ``T'``. A saturation of ``U`` or ``Q`` counts
even in the last column, where no row operation uses them.

2.5 Row operation
-----------------

The row operation updates one factor entry ``l`` and one update-vector entry
``w`` with the step's ``U`` and ``Q``. Both products use the entries as they
were before the operation.

.. code-block:: text

   l' = sat16(l + rnd12(U * w))                 each part
   w' = sat16(w - rnd12(Q * l))                 each part

2.6 Rank-one updates of a tone
------------------------------

The tone's factor starts as the stored factor of its RB. Update ``k`` (0 to 3,
in that order) uses the channel vector ``h_k`` of layer ``k``.

.. code-block:: text

   for k in 0..3
     w = h_k,  T = 32768
     for j in 0..3
       (D[j], T_next, U, Q) = column_step(w[j], D[j], T)
       for r in j+1..3
         (Lb[r][j], w[r]) = row_operation(Lb[r][j], w[r], U, Q)
       T = T_next

The result is the factor of ``R + sum_k h_k * h_k^H``. A tone takes 16 column
steps and 24 row operations (48 complex products).

2.7 Factoring of a covariance
-----------------------------

``S`` starts as the covariance, with real diagonal entries.

.. code-block:: text

   for j in 0..3
     if S[j][j] <= 0:  D[j] = 1, and the covariance is marked faulty
     else:             D[j] = S[j][j]
     Lb[r][j] = S[r][j]                          for r > j
     (Y, n) = recip(D[j])
     q[s] = scale(Lb[s][j], Y, n)                for s > j
     S[r][s] = sat16(S[r][s] - rnd12(Lb[r][j] * conj(q[s])))   for r >= s > j

For ``r = s`` the operation uses ``S[r][r]`` with a zero imaginary part and
keeps only the real part of the result. A saturation during factoring also
marks the covariance faulty, including one of the discarded imaginary part. Factoring takes 4 reciprocals, 6 scalings and
10 complex products.

2.8 Accuracy
------------

The reference model compares these rules with a floating-point LDL and
floating-point updates (``make model-check``). It draws 2,000 covariances
with a noise floor of 0.2 to 1.0, entries below 7 and pivots of at least
0.125 (smallest eigenvalue 0.22 or more, condition number 14.5 or less), and
channel entries whose parts are below 0.5 in magnitude. The largest errors
of any factor entry were 2.2 LSB after factoring and 4.5 LSB after the four
updates of a tone, and no overflow was flagged. The check fails above
16 LSB or on an overflow.

An ill-conditioned covariance can have a much larger error. One with pivots
of 3.295, 1.167, 0.221 and 0.199 but a smallest eigenvalue of 0.0028 gives
``D3`` = 714 after factoring against 813.6 LSB in floating point, an error of
99.6 LSB.

3 Top-level ports
=================

3.1 Port list
-------------

The ports of ``ldl_top`` are listed by interface in the following table.
Every port is synchronous to the clock named in its row.

================  ====  =====  ======  ==========================================
Port              Dir   Width  Clock   Function
================  ====  =====  ======  ==========================================
``clk``           in    1      \-      Main clock
``rst_n``         in    1      async   Main clock domain reset, active low
``pclk``          in    1      \-      APB clock
``presetn``       in    1      async   APB clock domain reset, active low
``est_valid``     in    1      clk     Estimator beat valid
``est_ready``     out   1      clk     Engine accepts a beat
``est_data``      in    256    clk     Covariance or layer pair
``est_kind``      in    1      clk     0 covariance, 1 layer pair
``est_last``      in    1      clk     Second beat of a tone
``est_rb``        in    11     clk     RB number, 0 to 2047
``est_tag``       in    16     clk     Tag, returned with the tone's factor
``det_valid``     out   1      clk     Factor beat valid
``det_ready``     in    1      clk     Detector accepts a beat
``det_data``      out   128    clk     Factor beat
``det_last``      out   1      clk     Second beat of a factor
``det_tag``       out   16     clk     Tag of the tone
``det_err``       out   1      clk     The factor is not valid (section 4.5)
``paddr``         in    12     pclk    APB address
``psel``          in    1      pclk    APB select
``penable``       in    1      pclk    APB enable
``pwrite``        in    1      pclk    APB write
``pwdata``        in    32     pclk    APB write data
``prdata``        out   32     pclk    APB read data
``pready``        out   1      pclk    APB ready
``pslverr``       out   1      pclk    APB error
``scan_en``       in    1      clk     Scan shift enable
``scan_in``       in    36     clk     Scan chain inputs
``scan_out``      out   36     clk     Scan chain outputs
================  ====  =====  ======  ==========================================

``scan_en`` must be 0 in functional operation. Chains 0 to 31 pass through
the lanes (lane ``i`` holds chains ``4i`` to ``4i+3``) and chains 32 to 35
hold the top's own registers.

3.2 Streams
-----------

Both streams follow the valid/ready rule: a beat is transferred on a rising
edge of ``clk`` at which valid and ready are both 1. A source must hold a
beat and its valid until it is transferred. ``est_ready`` does not depend
on ``est_valid``. It may fall while ``est_valid`` is 0 or 1, and it comes
straight from a register.

A covariance is one beat with ``est_kind = 0`` (``est_last`` is ignored). A
tone is two beats with ``est_kind = 1`` for one RB: layers 0 and 1 with
``est_last = 0``, then layers 2 and 3 with ``est_last = 1``. The tone's tag
is the tag of its first beat. Every tone produces one factor of two beats on
the detector stream, with ``det_last = 1`` on the second. A covariance
produces no output.

4 Behaviour
===========

4.1 Input order and throughput
------------------------------

The estimator must send RBs in groups of eight consecutive RBs ``8g`` to
``8g+7``, one for each lane. Within a group the covariance beats come first,
when they are refreshed, followed by the tones in tone-interleaved order:
tone 0 of each of the eight RBs, then tone 1 of each, and so on. In this
order all lanes work at once. With 12 tones for each RB and a covariance for
each RB in every group, the engine completes at least 111 tones per 1000
``clk`` cycles, which is 105.7 million tones per second at 952.32 MHz.

Any other order is processed correctly and in order, but at a lower rate,
because the output is delivered in input order and a lane holds only a few
tones. With all tones of one RB sent before the next RB (frequency order),
few lanes work at a time and the engine completes about 30 tones per 1000
cycles.

4.2 Tone framing
----------------

The engine pairs the beats of a tone at its input. The framing state is
"first beat" after reset. The outcome of each accepted beat is given in the
following table.

=============  ===========================  ====================================
State          Beat                         Outcome
=============  ===========================  ====================================
first beat     covariance                   Covariance forwarded
first beat     tone, ``est_last = 0``       Beat held, state "second beat"
first beat     tone, ``est_last = 1``       Beat dropped
second beat    tone, ``est_last = 1``,      Tone forwarded, state "first beat"
               same RB
second beat    tone, ``est_last = 1``,      Both beats dropped, state
               other RB                     "first beat"
second beat    tone, ``est_last = 0``       Held beat dropped, new beat held
second beat    covariance                   Held beat dropped, covariance
                                            forwarded, state "first beat"
=============  ===========================  ====================================

Each dropped beat adds one to the ``DROPPED`` counter, so a broken pair adds
two. A first beat waits at the input until the next beat arrives. A beat that
has no staging credit for its lane stops every beat behind it. A dropped beat
produces no output. A tone whose first beat was accepted before a ``rst_n``
reset therefore loses its second beat after the reset.

4.3 Output order
----------------

Factors leave in the order in which their tones were forwarded, over all
lanes. ``det_valid`` and the beat stay unchanged while ``det_ready`` is 0.
A lane holds at most 11 tones (6 in its staging buffer, 4 finished in its
tone contexts and 1 in its output and skid registers). The order of tones is
kept in a 128-entry buffer, more than the lanes, register stages and merge
can hold together, and a tone is forwarded only with a free entry. When
``det_ready`` is held at 0 the engine fills and then drops ``est_ready``.
No tone is lost or reordered, whatever the pattern of ``det_ready``.

4.4 Covariance against tones of its RB
--------------------------------------

Each lane processes its beats in arrival order. A tone uses the factor of the
last covariance of its RB that arrived before it. A covariance of an RB is
factored only after every tone of the lane that arrived before it has
finished, so earlier tones are never affected, whether queued or in flight.
Covariances of different RBs are independent. A covariance of the same RB
that arrives again replaces the factor completely.

4.5 Invalid factors
-------------------

``det_err`` is 1 on both beats of a factor in the cases listed below. Each
case has a counter that counts tones (section 6.3). A tone can count in both
``ERR_FAULTY`` and ``ERR_OVERFLOW``.

==========================  ==============================  ==================
Case                        Factor sent                     Counter
==========================  ==============================  ==================
No covariance of the RB     All zero                        ``ERR_UNLOADED``
since ``rst_n``
Last covariance of the RB   Computed from the factor with   ``ERR_FAULTY``
was faulty (section 2.7)    the clamped pivots
Overflow in the tone's      Computed, with saturated        ``ERR_OVERFLOW``
updates (section 2.3)       values
==========================  ==============================  ==================

A tone with ``det_err = 0`` is bit-exact to the reference model.

4.6 Latency
-----------

A tone's factor leaves about 100 cycles after its second beat is accepted
when the engine is otherwise idle (99 cycles to the first beat and 100 to
the second). The latency is not fixed at the ports and no test depends on
its value.

5 Resets
========

Each reset is asserted and released through a two-stage synchronizer on its
own clock, so neither edge of a reset input changes an output between clock
edges. Both clocks must run while a reset is low. ``pclk`` may stop between
APB accesses, and ``clk`` while the engine is idle and no access to a
``clk``-domain register is in progress. Both domains keep their state. The
effect of each reset is listed in the following table.

============  ============================  ======================================
Reset         Minimum length                Effect
============  ============================  ======================================
``rst_n``     16 ``clk`` cycles             Clears the lanes (every RB becomes
                                            unloaded), the input framing, the
                                            order of tones, the output, every
                                            counter and ``CTRL``. The words in
                                            the macros are kept, and
                                            ``RBVALID`` shows every RB unloaded
                                            until its next covariance.
``presetn``   4 ``pclk`` cycles             Clears the APB side. An access in
                                            progress is abandoned. The datapath
                                            is not affected.
============  ============================  ======================================

While the ``clk`` domain is in reset, ``est_ready`` and ``det_valid`` are 0,
and an APB access to a ``clk``-domain register completes with
``pslverr = 1`` and ``prdata = 0``. ``est_ready`` and ``det_valid`` are 0 from
the sixth rising ``clk`` edge after ``rst_n`` falls. A beat transferred at an
earlier edge is transferred, and its effect is cleared by the reset.
``est_ready`` is 0 at the first five rising ``clk`` edges after ``rst_n``
rises, so the first beat can be accepted at the sixth. ``pready`` is 0 from
the fourth rising ``pclk`` edge after ``presetn`` falls and stays 0 until the
``pclk`` domain has left reset, so the first access after ``presetn`` rises
completes only when the register file can take it.

An APB access that overlaps a ``rst_n`` reset completes before the reset
(its effect is then cleared), completes during it with ``pslverr = 1`` and
``prdata = 0`` and has no effect, or is carried out after it. An access that
completes before the reset is carried out before the sixth rising ``clk``
edge after ``rst_n`` falls, and its ``pready`` can follow up to four ``pclk``
cycles later. The register file carries out only a request that it has seen
low since its own reset, so a request that is still pending as the ``clk``
domain leaves reset is refused and the access starts again. A request left
on the APB side by power-up is therefore never carried out. A write
abandoned by ``presetn`` is either carried out completely or not at all, and
a window read abandoned by ``presetn`` is dropped.

While ``scan_en`` is 1 both synchronized resets are held inactive, so shifted
data cannot reset the design. A functional reset must follow every shift.
``rst_n`` may be low when ``scan_en`` falls. It then stays low for 16 ``clk``
cycles after ``scan_en`` falls.

6 Registers
===========

6.1 Access
----------

The APB interface follows AMBA APB with wait states. ``ID``, ``STATUS`` and
``RBSEL`` are in the ``pclk`` domain and complete with one wait state.
Every other register is in the ``clk`` domain and is reached through a
request and acknowledge handshake, which takes about four ``pclk`` cycles.
An access to an address that is not listed completes with ``pslverr = 1``
and reads 0. ``paddr[1:0]`` is ignored. Writes to read-only registers are
ignored without an error. Bits that are not listed read 0 and ignore writes.
``presetn`` clears ``RBSEL`` to 0. A window read completes within 64
``pclk`` cycles under any traffic. Addresses at or above 0x080 are not
listed. ``prdata`` is 0 on writes. An access to a ``clk``-domain register
completes with ``pslverr = 1`` only if ``STATUS`` bit 0 is set when the
access starts, or when it starts again after a refusal (section 5). ``STATUS`` bit 0 follows the ``clk`` domain's reset through a
two-stage synchronizer on ``pclk``.

6.2 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses.

======  ================  ======  =======  ==========================================
Offset  Name              Access  Domain   Contents
======  ================  ======  =======  ==========================================
0x000   ``ID``            RO      pclk     0x4C444C01
0x004   ``STATUS``        RO      pclk     Bit 0: the ``clk`` domain is in reset
0x008   ``CTRL``          RW      clk      Bit 0 ``HOLD``: ``est_ready`` is held
                                           at 0 once the beat in framing is
                                           complete. Bit 1 ``CLEAR``: write 1 to
                                           clear every counter (reads 0)
0x00C   ``RBSEL``         RW      pclk     Bits 10:0: RB number. Bits 13:12:
                                           store (0 covariance word 0,
                                           1 covariance word 1, 2 factor word 0,
                                           3 factor word 1). Word 0 holds values
                                           0 to 7 of section 2.2 and word 1
                                           values 8 to 15
0x010   ``TONES_IN``      RO      clk      Tones forwarded to the lanes
0x014   ``TONES_OUT``     RO      clk      Factors whose second beat left
                                           its lane
0x018   ``COVS``          RO      clk      Covariances factored
0x01C   ``DROPPED``       RO      clk      Beats dropped by framing
0x020   ``ERR_UNLOADED``  RO      clk      Tones of unloaded RBs
0x024   ``ERR_FAULTY``    RO      clk      Tones of RBs with a faulty covariance
0x028   ``ERR_OVERFLOW``  RO      clk      Tones with an overflow
0x02C   ``COV_FAULTS``    RO      clk      Faulty covariances
0x040   ``WINDOW0``       RO      clk      Bits 31:0 of the selected store word
0x044   ``WINDOW1``       RO      clk      Bits 63:32
0x048   ``WINDOW2``       RO      clk      Bits 95:64
0x04C   ``WINDOW3``       RO      clk      Bits 127:96
0x050   ``RBVALID``       RO      clk      Bit 0: the selected RB is loaded.
                                           Bit 1: its last covariance was faulty
======  ================  ======  =======  ==========================================

Counters are 32 bits wide and wrap. Every counter counts events that occur
in consecutive ``clk`` cycles without loss.

6.3 Requests that meet
----------------------

The outcome where two requests meet on one register or resource is given
below.

* A window read of an RB reads the macro through the port that the datapath
  uses, in a cycle without datapath access. It returns the word as stored
  before or after a covariance of that RB that is being written at the same
  time. Each store word is written in one cycle, so a window read never
  returns a mix of two writes. Reads of ``WINDOW0`` to ``WINDOW3`` are
  separate accesses, and a covariance can arrive between them. The order is
  free.
* A window read of an RB that has not been loaded since ``rst_n`` returns an
  undefined value, and ``RBVALID`` bit 0 reads 0.
* A counter read and an event in the same cycle return the value before the
  event. A ``CLEAR`` and an event in the same cycle leave the counter at 0.
  Writing ``CTRL`` sets ``HOLD`` to bit 0 of the written value, also when
  ``CLEAR`` is set.
* ``HOLD`` written during traffic takes effect no later than 8 ``clk`` cycles
  after the ``CTRL`` write completes. While ``HOLD`` is 1, ``est_ready`` is 1
  only for the beat that follows an accepted first beat, so a tone whose
  first beat was accepted is completed.
* A counter counts an event no later than 4 ``clk`` cycles after it occurs.
  For ``TONES_OUT`` the event is the port transfer of the factor's second
  beat. For ``TONES_IN`` and ``DROPPED`` the event is the framing of the
  beat, which waits while a beat ahead of it has no staging credit. The
  ``ERR`` counters count a tone no later than 4 ``clk`` cycles after its
  factor's second beat leaves the engine, and ``COVS`` and ``COV_FAULTS`` a
  covariance no later than 4 cycles after the factor of any later tone of
  its RB leaves.
* ``RBSEL`` written while a window read is in progress does not affect that
  read.

7 Lane partition ports
======================

The ports of ``ldl_lane`` are listed in the following table. The lane has
one clock and a synchronous reset from the top's reset stages.

====================  ====  =====  ================================================
Port                  Dir   Width  Function
====================  ====  =====  ================================================
``clk``               in    1      Main clock
``rst_n``             in    1      Synchronous reset, active low
``in_valid``          in    1      Beat from the distributor
``in_kind``           in    1      0 covariance, 1 layer pair
``in_last``           in    1      Second beat of a tone
``in_rb``             in    8      RB address in the lane
``in_tag``            in    16     Tag
``in_data``           in    256    Covariance or layer pair
``in_credit``         out   1      One staging slot freed (a pulse each)
``dbg_req``           in    1      Readback request, held until acknowledged
``dbg_store``         in    2      Store of the readback
``dbg_rb``            in    8      RB address of the readback
``dbg_word``          in    2      Word n of the store word, bits 32n+31 to 32n
``dbg_ack``           out   1      Readback done (one cycle)
``dbg_rdata``         out   32     Word read, valid with ``dbg_ack``
``dbg_flags``         out   2      RB flags, bit 0 loaded, bit 1 faulty
``stat_tone``         out   1      A factor left the lane (second beat)
``stat_cov``          out   1      A covariance was factored
``stat_cov_fault``    out   1      The covariance was faulty
``stat_unloaded``     out   1      A tone of an unloaded RB was started
``stat_faulty``       out   1      A tone of an RB with a faulty covariance
                                   was started
``stat_overflow``     out   1      A tone with an overflow finished
``out_valid``         out   1      Factor beat valid
``out_ready``         in    1      Merge accepts a beat
``out_last``          out   1      Second beat of a factor
``out_tag``           out   16     Tag
``out_err``           out   1      Invalid factor
``out_data``          out   128    Factor beat
``scan_en``           in    1      Scan shift enable
``scan_in``           in    4      Scan chain inputs
``scan_out``          out   4      Scan chain outputs
====================  ====  =====  ================================================

The lane registers ``rst_n`` twice. ``out_valid`` is 0 from the fourth
rising edge with ``rst_n`` low, and the first beat may come at the third
rising edge with ``rst_n`` high.

``dbg_req`` falls, or carries a new request, in the cycle after ``dbg_ack``.
The lane ignores ``dbg_req`` in the cycle of ``dbg_ack``.

Each ``stat_*`` output pulses for one cycle: ``stat_unloaded`` and
``stat_faulty`` as the tone starts, ``stat_overflow`` as its updates finish,
``stat_cov`` and ``stat_cov_fault`` as the factor is stored, and
``stat_tone`` in the cycle after the ``out_*`` transfer of a second beat.

The staging buffer holds 12 beats. The distributor starts with 12 credits for
each lane and sends a beat only with a credit in hand, so ``in_valid`` has no
ready. A tone's two beats arrive in consecutive cycles, both carrying the tag of
the tone's first beat on ``in_tag``. A covariance arrives with ``in_last = 0``.
