Broadcloth-AOA specification
============================

Broadcloth-AOA estimates the angle of arrival of one UE at a time from its
SRS channel estimates. It accumulates the 32 x 32 spatial covariance of the
UE over a programmed number of snapshots, scales it to 12-bit I/Q and
evaluates the quadratic form a^H R a (Bartlett) or a^H R^-1 a (Capon) over a
calibrated 32 x 16 azimuth-elevation manifold. A coarse search over every
second grid point is followed by a 5 x 5 fine rescan, and the winning indices
leave on the result stream. The block is one flat ASAP7 hard macro with 19
SRAMs, closed at 1.41 GHz. What is seen at its ports and registers is in
the interface document (*Broadcloth-AOA interface*), which this plan does not
repeat.

Data flow of one UE
-------------------

1. The SRS ingest (u_srs) assembles three 256-bit beats into a 768-bit
   snapshot, drops malformed groups and passes snapshots, and the counts of
   dropped groups, to the accumulator.
2. The accumulator (u_acc) opens a UE at its first group, latching CONFIG and
   the tag, and folds x x^H into one of two covariance contexts held in eight
   128 x 64 two-port banks (u_cov_bank). Eight read-modify-write datapaths,
   one for each bank, take 64 cycles a snapshot.
3. A finished Capon context is pulled on dsp_cov by the DSP port (u_dsp), and
   its inverse is written back over the same context from dsp_inv.
4. The normalizer (u_norm) reads the context twice, once for the block
   exponent and once to scale, round, saturate and expand it to full
   Hermitian rows, and writes 64 words of 384 bits into a free slot of the
   three 256 x 128 scan banks (u_scan_bank).
5. The scan sequencer (u_seq) walks the points of the UE. Each cycle it reads
   one scan word (row r, half h) and the manifold store (u_mfd) supplies the
   steering element a_r, which the quadratic-form array (u_qfa) broadcasts to
   its LANES lanes. Lane k of pass h accumulates z_c for c = LANES h + k.
6. The final stage (u_fin) forms Re(z_c a_c) summed over lanes and passes,
   and the peak tracker (u_peak) keeps the extremum of the coarse points,
   then of the fine window, and sends the result word.

Arithmetic
----------

Fold
~~~~

A snapshot x has 32 complex samples with 12-bit I and Q. For i < j the fold
adds x_i conj(x_j) to R[i][j]:

- real part: I_i I_j + Q_i Q_j
- imaginary part: Q_i I_j - I_i Q_j

and for each row r it adds I_r^2 + Q_r^2 to the real diagonal R[r][r]. The
products are exact (at most 24 bits with sign). Each 32-bit component is
updated as sat(old + product), where sat clamps to the range -2^31 to
2^31 - 1 at every fold, and any clamp sets the UE's saturation flag. The
first folded snapshot of a UE writes the products without reading the old
word. A UE that closes with no folded snapshot folds one all-zero snapshot
in that way, so that its matrix is zero.

Block exponent and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let M be the largest magnitude of any component of the 512 words (both
halves of a diagonal word, real and imaginary parts of the others; the
magnitude of -2^31 is 2^31). Let L be the bit length of M (0 for M = 0). The
block exponent is e = max(0, L - 11). Every component v becomes

- n = v, for e = 0
- n = sign(v) * floor((|v| + 2^(e-1)) / 2^e), for e > 0 (round to nearest,
  ties away from zero)

and then n is clamped to -2047 to 2047. The clamp is symmetric so that
negating the imaginary part in the expansion stays exact.

Expansion and scan words
~~~~~~~~~~~~~~~~~~~~~~~~

The normalized matrix N has 12-bit I and Q entries:

- N[r][c] = (n_re, n_im) of word (r, c) for r < c
- N[r][c] = (n_re, -n_im) of word (c, r) for r > c
- N[r][r] = (n of the diagonal, 0)

Scan word (r, h) holds N[r][16h + m] for m = 0 to 15 at bits 24m + 23 to
24m, with I in the low 12 bits and Q in the high 12 bits. Its address in the
scan banks is 64 s + 2 r + h for slot s (0 to 3). Bits 127 to 0 go to scan
bank 0, 255 to 128 to bank 1 and 383 to 256 to bank 2.

Because of the covariance word placement given in the interface document,
the sixteen entries of a half row lie two in each covariance bank. For word
(r, h) the normalizer reads, in each bank b, the entries with
c = 16h + ((b - r) mod 8) in its first cycle and c + 8 in its second.

Quadratic form
~~~~~~~~~~~~~~

For a point with elements a_n (8-bit I and Q), and exactly:

- z_c = sum over r of conj(a_r) N[r][c], that is
  Re z_c = sum (I(a_r) Re N + Q(a_r) Im N) and
  Im z_c = sum (I(a_r) Im N - Q(a_r) Re N)
- metric = sum over c of Re(z_c a_c) = sum (Re z_c I(a_c) - Im z_c Q(a_c))

Each |Re z_c| and |Im z_c| is below 2^24, so a lane holds 26 bits, and the
metric fits 40 bits signed. The result carries bits 39 to 8 of the metric.

Peak search
-----------

The coarse points are el = el_min, el_min + 2, ... up to el_max and
az = az_min, az_min + 2, ... up to az_max, scanned with elevation in the
outer loop and azimuth in the inner one, both ascending. Bartlett keeps the
largest metric and Capon the smallest, compared on all 40 bits. A point
replaces the best only if it is strictly better, so of equal metrics the
first in scan order wins.

The fine window is el_c - 2 to el_c + 2 and az_c - 2 to az_c + 2 around the
coarse best (el_c, az_c), clipped to the UE's bounds. All its points are
scanned, in the same order and with the same rule, including those already
scanned in the coarse pass. The result is the best point of the fine window.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - u_srs
     - srs_ingest
     - AXI4-Stream slave, snapshot assembly, framing and drop counting
   * - u_acc
     - cov_accumulator
     - UE boundaries, outer products, eight saturating read-modify-write
       datapaths, context states and the covariance bank port arbiter
   * - u_cov_bank[0..7]
     - cov_bank
     - wrapper of fakeregfile_128x64
   * - u_norm
     - normalizer
     - block exponent, rounding, Hermitian expansion, scan-bank writes
   * - u_dsp
     - dsp_port
     - dsp_cov master, dsp_inv slave, return checking
   * - u_scan_bank[0..2]
     - scan_bank
     - wrapper of fakeram_256x128, write before read
   * - u_mfd
     - manifold_store
     - manifold banks u_mfd_bank[0..7] (manifold_bank), write path, point
       prefetch and element select
   * - u_seq
     - scan_sequencer
     - slots, point order, scan-bank and manifold addressing, stall cause
   * - u_qfa
     - qf_array
     - stall and broadcast distribution, lanes u_lane[k] (qf_lane)
   * - u_fin
     - qf_final
     - Re(sum z_c a_c) over lanes and passes
   * - u_peak
     - peak_tracker
     - coarse and fine extremum, result buffer and res stream
   * - u_regs
     - reg_bank
     - registers, counters, manifold staging, core side of the handshake
   * - u_rif
     - reg_interface
     - reg_clk side of the handshake
   * - u_core_rst_sync, u_reg_rst_sync
     - reset_sync
     - reset synchronizers
   * - (in units)
     - clock_gate, sync_cell
     - wrappers of the ICG cell and of the two-flop synchronizer

Shared sizes and types are in aoa_pkg. Every unit of the core domain takes
``clk``, ``rst`` (synchronous, active high, from the reset tree) and
``test_en`` (scan_en, for its clock gates).

Signals between units
~~~~~~~~~~~~~~~~~~~~~

These are the signals that cross between the front end (u_srs, u_acc,
u_dsp, u_norm), the scan back end (u_seq, u_mfd, u_qfa, u_fin, u_peak) and
the registers. All are registered at the sending unit unless stated.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - cfg[31:0]
     - u_regs
     - u_srs
     - CONFIG register (ue_config_t), captured with the first beat of each
       group and handed on with the group
   * - drop_event
     - u_srs
     - u_regs
     - one-cycle pulse for each dropped group
   * - discard_event
     - u_dsp
     - u_regs
     - one-cycle pulse for each discarded return
   * - front_busy
     - u_acc
     - u_regs
     - a UE is open or a context is in use
   * - norm_busy
     - u_norm
     - u_regs
     - the normalizer holds a context or is writing its scan slot, decoded
       from its state register
   * - norm_wr_en, norm_wr_addr[7:0], norm_wr_data[383:0]
     - u_norm
     - u_scan_bank, u_seq
     - scan-bank write in this cycle; takes the banks from the scan and is
       the main stall cause
   * - slot_free, slot_free_id[1:0]
     - u_seq
     - u_norm
     - a slot is free for writing, and which
   * - slot_claim
     - u_norm
     - u_seq
     - one-cycle pulse: the normalizer takes slot_free_id
   * - slot_done, slot_done_id[1:0], slot_done_desc
     - u_norm
     - u_seq
     - one-cycle pulse: the slot holds a whole matrix; slot_desc_t carries
       tag, flags, mode, exponent and bounds
   * - slot_release, slot_release_id[1:0]
     - u_peak
     - u_seq
     - one-cycle pulse: the slot's result entered the result buffer
   * - result_event
     - u_peak
     - u_regs
     - one-cycle pulse when a result leaves on res
   * - scan_busy
     - u_seq
     - u_regs
     - a slot is ready or being scanned
   * - mfd_wr_valid, mfd_wr_addr[10:0], mfd_wr_data[127:0]
     - u_regs
     - u_mfd
     - a committed manifold word, held until taken
   * - mfd_wr_ready
     - u_mfd
     - u_regs
     - the word is written at this edge

Slots are scanned in the order of slot_done, and the normalizer processes
contexts in the order in which their UEs opened, so results leave in UE
order. u_regs reads STATUS bit 0 as the OR of front_busy, norm_busy and
scan_busy. For each UE, front_busy and norm_busy fall no earlier than the
edge at which the next of the three rises, so the bit has no gap at the
hand-overs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - words x bits
     - ports
     - layout
   * - covariance
     - fakeregfile_128x64
     - 8
     - 128 x 64
     - 1R 1W, both on clk
     - address bit 6 selects the context, word placement as in the interface
       document
   * - scan
     - fakeram_256x128
     - 3
     - 256 x 128
     - 1RW
     - one 384-bit word across the three, address 64 s + 2 r + h
   * - manifold
     - fakeram_256x128
     - 8
     - 256 x 128
     - 1RW
     - manifold word address w in bank w div 256, at w mod 256

The kit's model of the covariance macro has the wrong ports, so the project
writes its behavioural model (tb/models/fakeregfile_128x64.sv): a write at a
rising edge with wen_in high stores wdata_in under wmask_in, and a read with
ren_in high gives the word at raddr_in after the same edge, old data when the
same word is written. Every macro output is registered before any logic.

The covariance banks' read and write ports are granted separately, cycle by
cycle, by u_acc. A fold takes both for its 64 cycles and starts only at a
snapshot boundary. The normalizer and a pull use read ports only and a
return uses write ports only. A pull that dsp_cov back-pressure stalls gives
up the read ports between beats, and a pending normalizer or active pull
goes ahead of the start of a new fold, so that neither waits for SRS
traffic to stop. A return beat that waits for the write ports also goes ahead
of a new fold. A fold writes five cycles behind its counter, so while a
context waits for its inverse a new fold starts only once the previous
fold's counter has finished, which leaves one free write cycle between folds
(65 cycles a snapshot in that time). A return therefore waits at most for the
fold that is running.

Lane array pipeline and the stall
---------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - content
   * - A
     - 0
     - scan-bank address, row, pass and point counters, element select,
       prefetch swap
   * - M
     - 1
     - the macro's own read, with a register that carries the element, row
       and control bits beside it
   * - C1
     - 2
     - read capture at the macros' pin edge
   * - C2
     - 3
     - lane input: entry, element copy, control bits
   * - C3
     - 4
     - partial products of the complex product, compressed
   * - C4
     - 5
     - complex product resolved
   * - C5
     - 6
     - accumulate z_c

That is six cycles from scan-bank address to lane accumulator, two under the
limit of eight.

A stall cause is norm_wr_en (the normalizer takes the scan banks in this
cycle) or a full result buffer (two results waiting). Stage A holds on the
cause itself in the cycle of the cause, and the scan word that the write
displaced is read again in the next cycle. The cause is registered once, in
copies for each lane and for the final stage and peak tracker, and a copy
holds C1 to C5, the broadcast copies, the final stage and the peak tracker's
search state in the next cycle through the clock gates' enables. The M stage
follows stage A and is never held. The result buffer and the res handshake
are outside the stall. Results of two UEs are at least 128 cycles
apart (a single-point grid still scans one coarse and one fine point), so the
pipeline cannot deliver a second result in the cycle before the hold takes
effect.

The stall has no multicycle exception, nor has the broadcast. An assertion
at C5 checks that the row carried with the element equals the row of the
word, and one checks that an accumulate happens six unstalled cycles after
its address.

Throughput
----------

The lane count LANES is 8 or 16. With 16 lanes a point takes two passes
of 32 rows, 64 cycles. With 8 lanes it takes four passes, 128 cycles. Pass p
reads the words of half p div 2, so each scan word is read in two passes, and
lane k takes entry 8 (p mod 2) + k of the word. The first full synthesis gave 90,501 cells with 16 lanes and 74,225
with 8, and placement adds about 6%, so 8 lanes come nearest the estimate of
80,000 placed cells and the block is built with 8 (run record
*Lane count from the first synthesis*). A full-grid UE has 128 coarse and 25
fine points, 19,584 cycles of scanning at 8 lanes, plus 64 cycles of
normalizer writes for the next matrix and about 36 cycles of drain between
the coarse and fine searches, about 128.6 cycles a point against the limit
of 132. The next matrix is already in its slot and its first point's
elements are prefetched, so UEs follow each other without a gap. The workload figure cycles_per_point is the
number of cycles between the first and the last result of the run, divided
by the points scanned for all UEs after the first.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - domain
   * - clk
     - clk
     - 709.2 ps
     - 10 ns
     - every unit but u_rif
   * - reg_clk
     - reg_clk
     - 5 ns
     - 10 ns
     - u_rif

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The modes
are func and shift (scan_en high). The crossings are the register handshake
(request and acknowledge levels through sync_cell, the address, write data
and read data held stable while they are up), the core reset state into the
register domain, and the two raw resets. Each crossing is bounded by
set_max_delay of one core period.

rst_n enters u_core_rst_sync (two stages) and a two-level tree of replicated
reset registers, one copy for each unit, so every core register is reset at
the 5th rising edge of clk after rst_n falls and runs again from the 5th
after it rises, each one edge later when the first stage resolves late.
reg_rst_n enters u_reg_rst_sync. The handshake is four-phase: u_rif raises a
request level for one access and holds its fields, u_regs carries the access
out once on the rising request and raises the acknowledge level, u_rif
acknowledges the host and drops the request, and u_regs drops the
acknowledge. After a core reset u_regs takes a request level that is already
high as stale: it acknowledges without carrying it out, which gives the
outcome stated in *Broadcloth-AOA interface*, section *Clocks and resets*. A
request that is new to the core (rif_waited, or renewed in u_regs) is
carried out again instead. u_rif starts no request while its synchronized
copy of the core reset is high.

Reset lengths
~~~~~~~~~~~~~

Each reset must last until the register handshake that it cuts has gone
quiet in the other domain. u_regs clears its marks (stale and renewed) only
when it sees the request fall, and it carries out a request that is new to
it as soon as it leaves reset. So rst_n must stay low until a request that
u_rif withdraws because of the reset has reached u_regs. Otherwise the core
carries out a write once more after the host has its reg_ack, or an access
that reg_rst_n abandoned. reg_rst_n must stay low until u_regs has dropped
the acknowledge of an abandoned access and the drop has crossed back.

We count with Tc for the clk period (0.7092 ns) and Tr for the reg_clk period
(5 ns). A level that crosses a sync_cell or a reset synchronizer is acted on
at the 3rd rising edge of the receiving clock after it changes, within 3
cycles (up to one cycle to the first edge, then the two flops), and one edge
later, within 4 cycles, when the first stage resolves late. The
core's reset can also be up to 3 Tc shorter than rst_n's low time, since
both of its edges are taken on clk edges and the synchronizer may resolve
one of them early and the other late, and the register port's reset up to
one Tr shorter than reg_rst_n's. The table gives each term at its worst.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - term
     - path
     - length
     - func
   * - rst_n 1
     - core pipelines and the reset tree
     - 16 Tc
     - 11.3 ns
   * - rst_n 2
     - the core reset level stays high long enough for one reg_clk edge in
       u_rif to sample it with full setup and hold
     - 2 Tr
     - 10.0 ns
   * - rst_n 3
     - an acknowledge from an execution just before the reset finishes the
       access up to 4 Tr after the core entered reset, the falling request
       reaches u_regs within 4 Tc, and the core's reset may be 3 Tc short
     - 4 Tr + 7 Tc
     - 25.0 ns
   * - rst_n 4
     - both resets together, reg_rst_n up to 1 Tr after rst_n. u_rif drops
       its request up to 4 Tr after that, the request reaches u_regs within
       4 Tc, and the core's reset may be 3 Tc short
     - 5 Tr + 7 Tc
     - 30.0 ns
   * - reg_rst_n 1
     - u_reg_rst_sync and the handshake logic of u_rif
     - 4 Tr
     - 20.0 ns
   * - reg_rst_n 2
     - the request falls as u_rif enters reset, reaches u_regs within 4 Tc,
       u_regs drops its acknowledge in the next cycle, the drop crosses
       back within 4 Tr, and the register port's reset may be 1 Tr short
     - 5 Tr + 5 Tc
     - 28.5 ns

Both resets must therefore stay low for 8 reg_clk cycles, and rst_n for
16 clk cycles as well. At the specification's clocks that is 40 ns (57 clk
cycles), 10.0 ns (2 reg_clk cycles) over the longest term of rst_n and
11.5 ns over that of reg_rst_n. Six reg_clk cycles would only just equal
the longest term, so we take the same 8 reg_clk cycles that reg_rst_n
already had. The longer of 16 Tc and 8 Tr covers every term of rst_n for Tc
up to 0.43 Tr and from 0.56 Tr up, and 8 Tr covers those of reg_rst_n for
Tc up to 0.6 Tr. Mode func has Tc at 0.14 Tr. In mode shift (both clocks
at 10 ns) the register port carries no access. Both clocks must run while either reset is low, because every term
but the first needs the other domain to answer.

Floorplan
---------

The block is a 2:1 rectangle with its eleven 256 x 128 SRAMs in one row
along the south edge and the eight covariance register files in one row
along the west half of the north edge. Standard cells fill the strip
between the two rows, the west region (x below 82.6 um) and the north edge
east of the covariance row. The floorplan script computes every size from
the synthesized netlist, so the figures below move with it. They are those
of route-1 (71,162 cells after synthesis), taken from the floorplan the flow
writes and from the final layout.

Outline
~~~~~~~

The core is sized for 63% utilization of the synthesized cells plus the
SRAMs and sits 2.16 um (eight rows) inside the die on every side. In route-1
that is (11,153 + 17,696) / 0.63 = 45,792 um2. A die of width 2H has a core
of (2H - 4.32) x (H - 4.32), and the core height is rounded to whole pairs
of rows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 308.88 x 154.44 um
   * - core
     - 304.56 x 150.12 um, from (2.16, 2.16) to (306.72, 152.28)
   * - rows
     - 556 of 0.27 um
   * - utilization after synthesis
     - 63.1%
   * - utilization of the final layout
     - 70% (31,882 um2 of cells and SRAMs)

The RTL is frozen at commit 86ec054. Its synthesis gives 71,143 cells with
11,153 um2 of standard cells and 17,696 um2 of SRAMs, and 63% utilization on
a 2:1 rectangle then gives the die of 308.88 x 154.44 um (47,703 um2) in
the table. From the freeze on, the flow holds that outline fixed instead of
deriving it from the netlist, and every later RTL change names in its commit
the report, review finding or failing test that calls for it.

Macro rows
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instances
     - edge
     - x (um)
     - y (um)
     - orientation
     - pins face
   * - u_scan_bank[0]
     - south
     - 82.620
     - 2.184
     - MX
     - west, into the west region
   * - u_scan_bank[1], u_scan_bank[2]
     - south
     - 99.414, 124.092
     - 2.184
     - R180, MX
     - the channel between them
   * - u_mfd_bank[2k], u_mfd_bank[2k+1], k = 0 to 3
     - south
     - 140.886 + 41.472 k, 165.564 + 41.472 k
     - 2.160
     - MY, R0
     - the channel between them
   * - u_cov_bank[2k], u_cov_bank[2k+1], k = 0 to 3
     - north
     - 3.402 + 41.472 k, 35.046 + 41.472 k
     - 118.656
     - MY, R0
     - the channel between them

In both rows the macros pair up with their pin edges facing a shared
channel, and the pair pitch is 41.472 um, three M7 band periods, so that
every channel has the same place between two bands and the same straps
overhead. No macro is turned by 90 degrees.

In the south row a macro steps by 16.794 um, its width plus the 72 nm that
wide M4 needs to a neighbour, rounded up to whole sites. That leaves five
channels of 41.472 - 2 x 16.794 = 7.884 um. The row ends flush with the east
edge of the core, and what the rounding frees goes to the west region, which
is 80.46 um wide. The scan banks are mirrored about the x axis so that
rd_out is at their north end, next to the lane array. They stand 24 nm
higher than the manifold banks, which puts their mirrored pins on the M4
tracks.

The covariance banks stand flush with the north edge of the core, from
y = 118.656 to 152.256 um, and the row ends at x = 167.82 um. Each pair
faces a channel of 23.284 um, and the backs of neighbouring pairs are
1.468 um apart. Within a pair the banks are moved off the pitch by the
fewest sites that put a strap of each net over every bank and over the rows
of every channel. A channel is meant for the read-modify-write datapaths of
its two banks. Note that in route-1 the placer put the datapaths of banks
1, 3, 5 and 7 well away from it, with their median register positions 31
to 153 um east of the channel centres, and setup was met all the same.
Between the two rows a strip of rows 32.5 um high (y = 86.18 to 118.66 um)
runs across the core.

The first floorplan had the covariance banks in two columns of four in the
west region, facing a channel of 25 um. Global routing of that arrangement
overflowed, because 2,264 nets had to leave the area west of x = 51.3 um
across 2,476 tracks, and setup after repair on the global routes was
-498 ps. On the same netlist (74,454 cells) the north row routed without
overflow and reached -94 ps after the same repair, and in route-1 it met
setup after repair on the routed database. The three arrangements that were
tried are compared in *Broadcloth-AOA physical design*, section *Covariance
row*.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - where
     - keep-out
   * - around every macro
     - rows stop 1.08 um (four rows, twenty sites) short
   * - south channels
     - partial placement blockage of 50% over the channel rows between the
       end caps, in global placement only, soft afterwards
   * - every macro pin edge
     - M5 closed over the outer 0.1 um, so the router enters each pin along
       M4
   * - every macro pin edge
     - no power stack within 3 um, where the read and write buses climb to
       M5
   * - M7 bands
     - kept for the top level (see below)

The covariance channels carry no placement blockage.

Pins
~~~~

Buses run in bit order, south to north on the side edges and west to east
on the north edge. On a side edge the pins alternate between M4 and M6,
except beside a macro row, where M4 is blocked and every pin is on M6.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - west
     - srs_*
     - 267
     - M4 and M6 in turn, M6 alone beside the covariance row (y above 117.6)
     - y = 3.18 to 151.31
   * - east
     - dsp_cov_*, dsp_inv_*
     - 534
     - M6 alone beside the SRAM row (y below 87.2), M4 and M6 in turn above
     - y = 3.15 to 151.26
   * - north
     - reg_*, with reg_clk and reg_rst_n
     - 77
     - M5
     - x = 8.27 to 81.32 (2% to 26% of the core width)
   * - north
     - clk, rst_n, scan_en, scan_in, scan_out
     - 35
     - M5
     - x = 93.52 to 160.52 (30% to 52%)
   * - north
     - res_*
     - 66
     - M5
     - x = 178.81 to 294.54 (58% to 96%)

M7 bands for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~

A third of M7 is kept free of the block's wiring, as vertical bands over
the whole height of the die, for the top level's fronthaul bus. Routing
blockages hold them. The band period is a third of the pair pitch,
13.824 um (216 tracks of 64 nm), and a band is a third of a period,
4.608 um (72 tracks). That leaves free stretches of 9.216 um, and each south
channel is centred on one. There are 23 bands, the first starting at
x = 0.368 um and the last, cut by the east edge, running from 304.496 to
308.88 um. Together they hold 1,652 of the 4,826 vertical M7 tracks.
Nothing of the power grid touches M7 inside a band.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - placement
   * - M1, M2
     - horizontal
     - 0.018
     - rails on every row boundary
   * - M8
     - horizontal
     - 0.08
     - one strap of each net every 10.8 um, midway between two rails (VDD
       at y = 4.995 + 10.8 k, VSS 5.4 um above), over the standard cells
       only
   * - M9
     - vertical
     - 0.6
     - four straps in every free stretch, 2.304 um apart, VDD and VSS in
       turn, 88 in all over the height of the core

Via stacks run from M2 to M9 wherever an M9 strap crosses a rail of its net,
and from the macros' M4 supply pins to M9 wherever a strap crosses a macro,
all with a cut pitch of 0.114 um. The floorplan script stops if a macro or
the rows of a south channel lack a strap of either net. The M9 straps are
the block's supply pins.
