Reference model
===============

The reference model in ``model/aoa_model.py`` computes, bit for bit, the
result words that the block sends on res for a given SRS stream, CONFIG
history, manifold and DSP traffic. It is written from the specification
(*Broadcloth-AOA specification*, sections *Arithmetic* and *Peak search*) and
the interface (*Broadcloth-AOA interface*), not from the RTL, so that the two
can be compared. It is plain Python 3.11 with the standard library only.
Every value is a Python integer, so the 32-bit fold, the 40-bit metric and
the rounding are exact without any care about widths.

The model has no notion of cycles. It follows the order of transactions
(beats, CONFIG writes, pulls and returns) and gives the same results as the
block for any timing that the interface allows. Back-pressure, the scan
slots, stalls and the register handshake are not modelled.

How a UE flows through the model
--------------------------------

``AoaModel.srs_beat`` collects beats into groups at each tlast. The first
beat of a group captures the CONFIG value in force, and the group's tag is
tuser of that beat. A three-beat group is folded into the open UE, and any
other group is dropped, counted by the drop counter and charged to the UE as
its length divided by three, rounded up. When the counted groups reach the
latched count, or a group with another tag arrives, the UE closes and its
matrix is packed into the eight covariance banks with the interface's word
placement.

A Bartlett UE goes straight on. A Capon UE is pulled (at most two pulls are
outstanding) and waits for its return. ``dsp_inv_beat`` applies the return
rules, and ``take_return`` writes a return over the banks beat by beat. Each
finished UE is then unpacked, normalized, expanded and searched, and its
result word is appended to ``results`` in the order in which the UEs opened.

API
---

The model can be driven at three levels. ``run`` covers the usual test,
``AoaModel`` gives control over when returns arrive, and the step functions
can be checked one by one.

.. list-table::
   :header-rows: 1

   * - name
     - use
   * - ``run(beats, config_writes, manifold, dsp)``
     - result words of a list of ``(tdata, tuser, tlast)`` beats.
       ``config_writes`` holds ``(beat_index, value)`` pairs, ``manifold``
       maps word address to 128-bit word, and ``dsp(tag, beats)`` returns
       the dsp_inv runs for each pull
   * - ``AoaModel``
     - ``write_config``, ``write_manifold``, ``srs_beat``, ``dsp_inv_beat``,
       ``clear_errors``, and the state ``results``, ``pulls`` (tag and beats
       of each dsp_cov matrix), ``closed`` (every closed UE with its matrix,
       exponent and expanded matrix) and ``errors_register``
   * - ``decode_snapshot``, ``encode_snapshot``
     - three SRS beats to 32 samples and back
   * - ``fold``, ``saturate``
     - one snapshot folded with 32-bit saturation, and whether it clamped
   * - ``entry_location``, ``pack_context``, ``unpack_context``
     - covariance word placement
   * - ``cov_beats``, ``write_beat``, ``beats_to_context``
     - dsp_cov packing and its inverse
   * - ``block_exponent``, ``round_component``, ``normalize``
     - normalizer, giving the exponent and the expanded 32 x 32 matrix
   * - ``scan_word``, ``scan_words``, ``scan_address``, ``scan_bank_words``,
       ``normalizer_columns``
     - scan words and their addresses and banks
   * - ``pack_point``, ``unpack_point``, ``manifold_address``,
       ``manifold_bank``
     - manifold word layout
   * - ``lane_sums``, ``metric``
     - z_c and the 40-bit metric of one point
   * - ``coarse_points``, ``fine_points``, ``peak_search``
     - peak search with any metric function
   * - ``result_word``, ``decode_result``
     - the 64-bit result word

Where the documents leave room
------------------------------

We had to settle a few points that the specification does not spell out.
The RTL must agree with the model on them, or one of the two must change.

- A dropped group takes its tag from its first beat, like a snapshot. A
  dropped group with a new tag therefore closes the open UE early and opens
  the next one itself.
- The fine pass starts from an empty best, so its first point is always
  taken and ties go to the earliest point of the window, even when the
  coarse winner has the same metric.
- A UE with inverted bounds is still normalized, and a Capon one is still
  pulled and waits for its return. Its result carries the normalizer's
  exponent.
- A UE that is still open, or a Capon UE still waiting for its return, at
  the end of the stimulus gives no result. Neither does any UE after it.

Running the tests
-----------------

The tests are in ``model/test_aoa_model.py`` and need only pytest::

    python3 -m pytest model

They check the model against computations written independently of it:
Python complex numbers for the fold and the quadratic form, fractions for
the rounding, a brute-force search over the whole grid for the peak, and
explicit bit slicing for every word format. The placement tests check that
the 528 entries land on 512 distinct words and that every half row meets
each bank twice. The -2048 case of the specification (x0 = 2047 + 56j,
x1 = j x0) is checked for an exactly Hermitian result inside +-2047.

Directed cases
--------------

``python3 model/make_cases.py`` writes the directed cases of the testbench
to ``tests/cases``. The files are committed, and a test fails when they are
out of date with the model. Each file starts with a comment line and is read
with ``$readmemh``. The line counts are in ``<case>_count.hex``, in the
order of the table below, so that a testbench can size its loops without
relying on X values.

.. list-table::
   :header-rows: 1

   * - file
     - one line
   * - ``<case>_srs.hex``
     - SRS beat {tlast, tuser[7:0], tdata[255:0]}, 67 hex digits
   * - ``<case>_cfg.hex``
     - CONFIG write {beat index[31:0], value[31:0]}. The write must be
       acknowledged before that beat moves
   * - ``<case>_mfd.hex``
     - manifold word {address[15:0], word[127:0]}, written before the
       first beat
   * - ``<case>_res.hex``
     - expected result word
   * - ``<case>_cov.hex``
     - expected dsp_cov beat, same format as SRS
   * - ``<case>_inv.hex``
     - dsp_inv beat, sent after the whole pull has left

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - neg2048
     - the -2048 case, one snapshot and a 4 x 2 grid
   * - bartlett
     - one Bartlett UE of 16 snapshots from a source at az 11, el 5, grid
       az 6 to 17 and el 2 to 9
   * - framing
     - seven UEs with dropped groups of 1, 2, 4, 5 and 7 beats, early
       closes by a new tag, a CONFIG write inside a UE, a count of 0,
       inverted bounds, a UE of dropped groups only and single-point grids
   * - capon
     - one Capon UE of two sources, its pull and a loaded inverse as the
       return
   * - saturate
     - 260 full-scale snapshots that saturate the diagonal, so the result
       has the saturation flag and exponent 21

The manifold in the cases is a 4 x 8 planar array at half-wavelength
spacing, with azimuth index az at -62 + 4 az degrees and elevation index el
at 4 el degrees. It only has to be the same in the model and the testbench,
so its accuracy does not matter.
