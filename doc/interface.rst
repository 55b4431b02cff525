Broadcloth-AOA interface
========================

This document gives what is seen at the ports and registers of the block
``aoa``. It is written so that a testbench can be built from it alone, and
every rule that verification needs is stated here once. The arithmetic that
produces the results is in the plan (sections *Arithmetic* and *Peak search*).

Ports
-----

Every output is driven by a register and every input is captured by a
register through at most a few gates, so no combinational path runs from an
input to an output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk
     - in
     - 1
     -
     - north
     - core clock, 1.41 GHz (709.2 ps)
   * - rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - srs_tdata
     - in
     - 256
     - clk
     - west
     - SRS channel estimates
   * - srs_tuser
     - in
     - 8
     - clk
     - west
     - UE tag
   * - srs_tlast
     - in
     - 1
     - clk
     - west
     - last beat of a snapshot
   * - srs_tvalid
     - in
     - 1
     - clk
     - west
     - beat valid
   * - srs_tready
     - out
     - 1
     - clk
     - west
     - beat accepted when high with srs_tvalid
   * - dsp_cov_tdata
     - out
     - 256
     - clk
     - east
     - covariance words to the DSP cluster
   * - dsp_cov_tuser
     - out
     - 8
     - clk
     - east
     - UE tag of the matrix
   * - dsp_cov_tlast
     - out
     - 1
     - clk
     - east
     - beat 127 of the matrix
   * - dsp_cov_tvalid
     - out
     - 1
     - clk
     - east
     -
   * - dsp_cov_tready
     - in
     - 1
     - clk
     - east
     -
   * - dsp_inv_tdata
     - in
     - 256
     - clk
     - east
     - inverse matrix words from the DSP cluster
   * - dsp_inv_tuser
     - in
     - 8
     - clk
     - east
     - UE tag of the inverse
   * - dsp_inv_tlast
     - in
     - 1
     - clk
     - east
     - last beat of the inverse
   * - dsp_inv_tvalid
     - in
     - 1
     - clk
     - east
     -
   * - dsp_inv_tready
     - out
     - 1
     - clk
     - east
     -
   * - res_tdata
     - out
     - 64
     - clk
     - north
     - result word
   * - res_tvalid
     - out
     - 1
     - clk
     - north
     -
   * - res_tready
     - in
     - 1
     - clk
     - north
     -
   * - reg_clk
     - in
     - 1
     -
     - north
     - register port clock, 200 MHz, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - north
     - access request
   * - reg_we
     - in
     - 1
     - reg_clk
     - north
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 8
     - reg_clk
     - north
     - register index
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - north
     - access done, one cycle
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - north
     - read data, valid with reg_ack
   * - scan_en
     - in
     - 1
     - clk
     - north
     - scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 16
     - clk, reg_clk
     - north
     - scan chain inputs (chain 15 is the reg_clk chain)
   * - scan_out
     - out
     - 16
     - clk, reg_clk
     - north
     - scan chain outputs

The three AXI4-Stream interfaces follow the usual rules: a beat moves on a
rising edge of clk at which tvalid and tready are both high, and a master
holds tvalid and its data until the beat moves. The block's own masters
(dsp_cov and res) never withdraw a beat. tready may be low for any number of
cycles. scan_en is held low in functional operation. The RTL ties scan_out
low, and the layout stitches the chains, so that each scan_out then follows
the last flop of its chain. Its value is not specified while scan_en is low.

Clocks and resets
-----------------

clk and reg_clk are unrelated. Each reset is asynchronous at the port, is
synchronized to its own clock inside the block and then acts synchronously.
The register handshake crosses between the two domains, and a reset of
either domain is complete only when the other domain has answered it, so
both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reaction at the ports
     - what it clears
   * - rst_n
     - 8 reg_clk cycles and 16 clk cycles, whichever is longer (40 ns, or
       57 clk cycles, at 709.2 ps and 5 ns)
     - a stream port can still move a beat at the 5th rising edge of clk
       after rst_n falls, and can move one again from the 6th after it
       rises
     - every register of the core domain: snapshot assembly, both covariance
       contexts, DSP pulls and returns, all scan slots and results, the
       register file, manifold staging and the core side of a register
       access
   * - reg_rst_n
     - 8 reg_clk cycles
     - reg_ack can still come at the 3rd rising edge of reg_clk after
       reg_rst_n falls, and a request is taken from the 3rd after it rises
     - the register port's handshake logic and the request of an access in
       flight

Each of these edges comes one edge later when the first stage of the
synchronizer resolves late. In this section, the core enters reset at the
edge of the last beat and leaves it one edge before a beat can move again,
and the register port enters reset at the edge of the last reg_ack and
leaves it at the edge from which it takes a request. Each minimum covers the
round trip of the register handshake that its reset must clear. When the
core leaves reset it no longer sees a request that the register side
withdrew within 4 reg_clk cycles after rst_n fell (one whose acknowledge
came from before the reset, or one abandoned when both resets fall
together), and when the register port leaves reset no acknowledge of an
abandoned access is still on its way. SRAM contents, the manifold among
them, are kept over either reset.

While the core domain is in reset, srs_tready, dsp_inv_tready,
dsp_cov_tvalid and res_tvalid are low, so no stream port accepts or offers a
beat. A beat that moved up to the edge at which the core entered reset is
forgotten with everything else. A snapshot, a pull or a return that was cut
by the reset is not resumed: the SRS source and the DSP cluster must start
from a snapshot and a matrix boundary after a core reset. The DSP cluster
must be reset together with the core, so that no inverse that it holds for a
matrix of before the reset can arrive afterwards. The block cannot tell such
a return apart from a valid one when its tag matches the oldest pull.

While the register domain is in reset, reg_ack is low.

Register accesses across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request counts as started at the rising edge of reg_clk at which the
register port takes it. An access whose request stays high through the
reg_ack of the previous one is taken up to 3 reg_clk cycles after that
reg_ack, once the previous acknowledge has fallen again.

The table below uses three terms. The window of rst_n runs from three
reg_clk cycles before rst_n falls until 2 reg_clk cycles after the core
enters reset. An access is new to the core when its request started while the
core was in reset, or reached the core while it was in reset, as a request
held behind the previous acknowledge can. The two resets fall together when
their falling edges are at most one reg_clk cycle apart.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - rst_n alone, request started before the window
     - Unless it has to wait in the core (next row), the access is carried
       out before the core enters reset and is acknowledged normally.
       reg_ack can come up to 4 reg_clk cycles after the core entered
       reset, because the acknowledge still has to cross back. The reset
       then clears what a write set.
   * - rst_n alone, access in flight but not yet carried out when the core
       enters reset (for example a manifold access waiting for a pending
       word)
     - The access is acknowledged after the core leaves reset. A read
       returns 0 and a write is not carried out.
   * - rst_n alone, request started in the window
     - Any outcome of the rows above or of the next row. The order is free.
   * - rst_n alone, request started while the core is in reset
     - The access waits and is carried out normally after the core leaves
       reset.
   * - rst_n falls again before an access that is new to the core has been
       acknowledged (rst_n has no minimum high time)
     - The core carries the access out again after each later reset that
       catches it before the acknowledge. A read returns the value read
       after the last of them, and a write takes effect then. This row takes
       precedence over the window. An acknowledge that reaches the host
       within 4 reg_clk cycles after the core entered a reset may come from
       an execution before that reset, and a write acknowledged so is
       cleared by it.
   * - MFD_COMMIT caught by a core reset
     - The commit may or may not have written its word to the manifold,
       which keeps its contents. A commit carried out after the reset writes
       the staging as the reset leaves it (a zero word to manifold word 0).
       The host must write MFD_ADDR and the data words again.
   * - reg_rst_n alone, with the core running or in reset
     - An access in flight is abandoned and gets no reg_ack. A write may
       take effect in the core before the register port leaves reset, but
       never after. The core is otherwise unaffected, and the next access is
       carried out normally.
   * - request held high through reg_rst_n
     - The request counts as a new one, started when the register port
       takes it after leaving reset. The abandoned copy may have been
       carried out before the register port entered reset, so a write held
       so can take effect twice, and a held MFD_COMMIT can write the
       staging to two manifold words.
   * - both resets together
     - The register port abandons an access that it has not acknowledged,
       and the core is reset as for rst_n alone. No abandoned access takes
       effect after the core leaves reset. One may have taken effect before
       the core entered reset, and the reset cleared it again, but a commit
       may have written its word to the manifold. After both domains leave
       reset every register holds its reset value until the first access
       (ERRORS and RESULTS count only the stream events since the core left
       reset), and the next access is carried out normally.

The window of rst_n opens three reg_clk cycles before the fall because the
core's acknowledge and its reset state cross to the register side through
equal synchronizers, and either of them may resolve a cycle early or late.
An acknowledge of an access that the core carries out up to two reg_clk
cycles before it enters reset can therefore arrive together with the reset
state, or after it, and a request takes up to one more cycle to reach the
core. The register side then holds the acknowledge back, as it does for
one that comes from before a reset, and the core answers the request again
once it leaves reset. It answers it as in flight or, for an access that is
new to the core, carries it out again.

Reset sequence
~~~~~~~~~~~~~~

After power-up or scan shift both domains can hold any state, including a
register request that the core would carry out. Only a reset of both
domains clears it, and we recommend the following sequence. Scan shift can
also write the SRAMs, so the manifold must be loaded again after it.

1. Run clk and reg_clk, with scan_en low.
2. Pull reg_rst_n and rst_n low together, or reg_rst_n first and rst_n
   before reg_rst_n rises.
3. Hold reg_rst_n low for at least 8 reg_clk cycles, and rst_n for at least
   its minimum counted from the fall of reg_rst_n. Reset the DSP cluster
   with the core.
4. Release the two resets in either order. The host may post an access as
   soon as reg_rst_n is high, and the access waits while the core is in
   reset.

Holding rst_n for its minimum after reg_rst_n has fallen gives the outcome
of both resets together whatever the order of the falls. rst_n can also be
pulled alone at any time, with the outcomes in the table. The host must
then write CONFIG again, because the reset returns it to its reset value.

SRS stream
----------

A snapshot is three beats, 768 bits, with srs_tlast on the third beat.
Antenna k (0 to 31) occupies snapshot bits 24k+23 to 24k, with the in-phase
part I in the low 12 bits and the quadrature part Q in the high 12 bits, both
two's complement (Q1.11). Beat b holds snapshot bits 256b+255 to 256b.

srs_tuser on the first beat of a snapshot is its tag. tuser on the other
beats is ignored.

A group of beats ends at each beat with srs_tlast. A group of exactly three
beats is a snapshot. Any other group (one or two beats ending with tlast, or
four or more beats before tlast) is dropped: it is not folded, the
drop counter in the ERRORS register counts it, and it still counts towards
its UE's snapshot count as its number of beats divided by three, rounded up.
So a four-beat group counts as two snapshots. The UE that a dropped group
belongs to gets the error flag.

UEs
~~~

A UE is a run of groups with one tag. The first group of a UE opens it, and
at that moment the CONFIG register is latched for the whole UE (mode, grid
bounds and snapshot count). A UE closes when one of the following happens:

- its counted groups reach or pass the latched count (a count field of 0
  acts as 1);
- a group with another tag arrives. The UE closes with the error flag, and
  that group opens the next UE.

Exactly one result word leaves on res for every UE, in the order in which
the UEs opened. A UE in which no snapshot was folded (only dropped groups)
is processed as an all-zero matrix.

Folding uses one of two covariance contexts, and a snapshot takes 64 clk
cycles to fold. The ingest holds one group and the first beat of the next
while no context is free or the covariance banks are taken by the previous
fold, a pull, the normalizer or a return, and srs_tready is low once both
wait.

DSP streams
-----------

In Capon mode (CONFIG mode 1) a finished covariance matrix is sent on
dsp_cov, and its inverse must come back on dsp_inv before the UE is scanned.
In Bartlett mode (mode 0) nothing is sent.

Matrix words
~~~~~~~~~~~~

A matrix is 512 words of 64 bits, held in eight banks b (0 to 7) of 64 words
a (0 to 63). An off-diagonal entry R[i][j] (i < j) is one word, with the real
part in bits 31 to 0 and the imaginary part in bits 63 to 32, both 32-bit
two's complement. Entries below the diagonal are not sent; R[j][i] is the
conjugate of R[i][j]. The diagonal is real, packed two to a word.

For i < j, let b = (i + j) mod 8, p = i div 8, q = j div 8, u = i mod 8 and
v = j mod 8.

- If p < q, a = 8 P + u, where P is 0, 1, 2, 3, 4, 5 for (p, q) = (0, 1),
  (0, 2), (0, 3), (1, 2), (1, 3), (2, 3).
- If p = q, a = 48 + 4 p + k, where k is the position of the pair (u, v) in
  the row of the table below for bank b.

.. list-table::
   :header-rows: 1

   * - bank b
     - k = 0
     - k = 1
     - k = 2
     - k = 3
   * - 0
     - (1, 7)
     - (2, 6)
     - (3, 5)
     - diagonal
   * - 1
     - (0, 1)
     - (2, 7)
     - (3, 6)
     - (4, 5)
   * - 2
     - (0, 2)
     - (3, 7)
     - (4, 6)
     - diagonal
   * - 3
     - (0, 3)
     - (1, 2)
     - (4, 7)
     - (5, 6)
   * - 4
     - (0, 4)
     - (1, 3)
     - (5, 7)
     - diagonal
   * - 5
     - (0, 5)
     - (1, 4)
     - (2, 3)
     - (6, 7)
   * - 6
     - (0, 6)
     - (1, 5)
     - (2, 4)
     - diagonal
   * - 7
     - (0, 7)
     - (1, 6)
     - (2, 5)
     - (3, 4)

The diagonal entries of rows r and r + 4, for r mod 8 in 0 to 3, share the
word at bank b = 2 (r mod 4), address a = 48 + 4 (r div 8) + 3, with R[r][r]
in bits 31 to 0 and R[r+4][r+4] in bits 63 to 32. For example, R[0][3] is at
bank 3, address 48, and R[2][29] is at bank 7, address 18 (P = 2, u = 2).
R[5][5] is the high half of bank 2, address 51.

This placement puts the sixteen entries of any half row R[r][16h..16h+15],
taken from the upper triangle or the diagonal, exactly twice in each bank,
which is what the normalizer's expansion needs.

Beat order
~~~~~~~~~~

A matrix is 128 beats. Beat t (0 to 127) carries, in bits 64m+63 to 64m for
m = 0 to 3, the word of bank 4 (t mod 2) + m at address t div 2. So beats 0
and 1 carry address 0 of banks 0 to 3 and 4 to 7. tlast is on beat 127, and
tuser is the UE's tag on every beat.

Pulls and returns
~~~~~~~~~~~~~~~~~

Matrices are pulled on dsp_cov in the order in which their UEs opened. A
pull is outstanding from the edge at which its last beat moves until a
return is taken for it, and a return whose first beat moves at that edge is
checked against it. At most two are outstanding.

A return is a run of dsp_inv beats ending with tlast. It is checked against
the oldest outstanding pull, using tuser of its first beat:

- Tag equal and tlast on beat 127: the return is taken. Its 128 beats are
  written over the matrix, beat by beat, in the same format, and the UE goes
  on to the normalizer.
- Tag equal and tlast early or late: the beats up to the 128th are written
  over the matrix and the rest are discarded. The pull is retired with the
  tlast beat, or with the 128th beat when tlast is late, and the UE gets the
  error flag. Its matrix is then part inverse and part covariance,
  and it is processed like any other.
- Tag not equal, or no pull outstanding: every beat up to tlast is discarded,
  no pull is retired, and the failed-return counter in ERRORS counts it.

dsp_inv_tready may be low while the covariance banks' write ports are taken
by a fold (at most 64 cycles at a time). Beats of a return that is discarded
whole are accepted at full rate once its first beat has moved. The discarded
tail of a late return can wait, like the rest of that return, while its
128th beat waits for a fold.

A pull that has started never waits for a return, and a return never waits
for a pull, so a DSP cluster that holds one matrix and sends its inverse
before it takes the next cannot deadlock the block. A UE is pulled once its
groups are folded, which needs a free context, so its pull can wait until
the UE two ahead of it has been normalized, which in turn waits for that
UE's return and for a free scan slot.

Result stream
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - UE tag
   * - 55
     - error: a dropped group, an early close by a new tag, a failed return,
       or inverted grid bounds
   * - 54
     - saturation: a covariance component saturated during folding
   * - 53
     - mode: 0 Bartlett, 1 Capon
   * - 52:48
     - block exponent e of the normalizer
   * - 47:41
     - zero
   * - 40:36
     - azimuth index of the result (0 to 31)
   * - 35:32
     - elevation index of the result (0 to 15)
   * - 31:0
     - bits 39 to 8 of the 40-bit signed metric at that point

The result holds until res_tready is high. Up to two results wait inside the
block; while both places are full the scan stops.

A UE whose bounds are inverted (az_min > az_max or el_min > el_max) is not
scanned. Its result has the error flag, azimuth az_min, elevation el_min and
a zero metric.

Register port
-------------

An access moves on a rising edge of reg_clk at which reg_req and reg_ack are
both high. The host raises reg_req with reg_we, reg_addr and reg_wdata and
holds all four until that edge. reg_ack is high for exactly one cycle per
access, and reg_rdata is valid in that cycle (0 for a write). The host may
keep reg_req high after the edge to start the next access, with its new
fields. An access takes about 3 reg_clk cycles plus 4 clk cycles. Registers
are 32 bits wide and addressed by index.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - read
     - 0xA0A0_0008
     - bits 7:0 lane count, 31:16 0xA0A0
   * - 0x01
     - CONFIG
     - read, write
     - 0x0207_87C0
     - 0 mode, 5:1 az_min, 10:6 az_max, 14:11 el_min, 18:15 el_max,
       31:19 snapshot count
   * - 0x02
     - STATUS
     - read
     - 0
     - 0 a UE is in process, 1 a manifold write is pending, 2 the scan is
       running. Bit 0 is high from the end of a UE's first group until its
       result has entered the result buffer, and a result that waits on res
       does not count.
   * - 0x03
     - ERRORS
     - read, write to clear
     - 0
     - 15:0 dropped groups, 31:16 discarded returns; each saturates at
       0xFFFF, any write clears both
   * - 0x04
     - RESULTS
     - read
     - 0
     - results that have left on res, modulo 2^32
   * - 0x08
     - MFD_ADDR
     - read, write
     - 0
     - 10:0 manifold word address; adds one after each commit
   * - 0x09 to 0x0C
     - MFD_DATA0 to MFD_DATA3
     - read, write
     - 0
     - bits 32n+31 to 32n of the staged manifold word
   * - 0x0D
     - MFD_COMMIT
     - write
     - 0
     - any write queues the staged word for MFD_ADDR and advances MFD_ADDR

Bits outside a register's fields read 0 and ignore writes. MFD_COMMIT reads
0, writes to ID, STATUS and RESULTS are ignored, and MFD_ADDR wraps from
2047 to 0. Other indices read 0 and ignore writes. A commit is acknowledged
only once the previous committed word has entered its bank, so at most one
word waits, and a read of STATUS after the acknowledgement of a commit shows
bit 1 until the word is written, which takes at most 5 clk cycles.

A dropped group is counted in ERRORS when the accumulator takes it, which
can wait for a free context or for the group ahead of it. A clear of ERRORS
can therefore be followed by the count of a group whose beats all moved
before it.

Manifold
~~~~~~~~

The manifold holds 512 points p = 32 el + az (az 0 to 31, el 0 to 15). Point
p is four 128-bit words at addresses 4p to 4p + 3. Word 4p + w holds elements
8w to 8w + 7, element n at bits 16(n mod 8) + 15 to 16(n mod 8), with the
in-phase part in the low byte and the quadrature part in the high byte, both
two's complement (Q1.7). The manifold is not reset.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - CONFIG written while UEs are open or in process
     - each UE uses the CONFIG value latched when its first group opened it.
       A write acknowledged before that group's first beat moves is used; a
       write whose request starts after the beat moves applies from the next
       UE; a write in between may apply to either. Every field comes from one
       value, never from two.
   * - manifold word committed while a scan runs
     - the write waits for a cycle in which the scan does not read that bank.
       A point read before the write lands uses the old word, after it the new
       one. Which of the two a UE in process sees is free, so software holds
       the SRS source and writes the manifold once STATUS bit 0 reads low.
   * - pull and return at the same time
     - both proceed; a pull reads and a return writes, on separate ports.
   * - return while a fold holds the write ports
     - dsp_inv_tready is low until the fold ends, at most 64 cycles.
   * - ERRORS written while a counter increments
     - the write clears the counter and the increment of that same cycle is
       lost.
   * - reset of one or both domains during a register access
     - as given under *Clocks and resets*.

Throughput
----------

The block is built with 8 lanes (ID bits 7:0), so a point takes 128 clk
cycles. The specification's sustained rate is at most 66 cycles a point at 16
lanes and 132 at 8, stalls included, when UEs are scanned back to back over
the full 32 x 16 grid. Each UE costs a fixed overhead of about 100 cycles (64
cycles in which the normalizer writes the next matrix and the drain between
the coarse and the fine search), so a grid of n points takes about
128 n + 100 cycles. With the full grid a UE has 128 coarse and 25 fine points.
The front end keeps pace with the scan up to about 300 snapshots a UE.
