ATI velocity engine: interface
==============================

The engine has two AXI4-Stream ports on the core clock, a serial configuration ring on its own clock, scan
ports and, from release 5.0, the pins of a memory test. This page gives what can be seen at those ports and in the ring's registers, fully enough to verify the
engine from. The computation itself is in the design plan (ATI velocity engine: design plan).

Ports
-----

==================  ===  =====  ========  =================================================================
port                dir  bits   clock     function
==================  ===  =====  ========  =================================================================
``clk``             in   1                core clock, 7.69 ns (the specification allows up to 8.51 ns)
``rst_n``           in   1      async     core reset, active low
``s_axis_tdata``    in   64     clk       tile beats from the DMA
``s_axis_tvalid``   in   1      clk
``s_axis_tready``   out  1      clk
``s_axis_tlast``    in   1      clk       last beat of a tile
``s_axis_tuser``    in   1      clk       header beat
``m_axis_tdata``    out  64     clk       one word per look cell
``m_axis_tvalid``   out  1      clk
``m_axis_tready``   in   1      clk
``m_axis_tlast``    out  1      clk       last look cell of a strip
``ring_clk``        in   1                ring clock, 40 ns or slower, asynchronous to ``clk``; it may stop
``ring_rst_n``      in   1      async     ring reset, active low
``ring_sin``        in   1      ring_clk  serial data in
``ring_shift``      in   1      ring_clk  shift the ring register by one bit
``ring_load``       in   1      ring_clk  copy the ring register to the core
``ring_sout``       out  1      ring_clk  serial data out
``test_mode``       in   1      static    1 in test, bypasses the reset synchronizers
``scan_en``         in   1      static    1 while scan shifts
``scan_in``         in   8      clk       scan chain inputs (chain 7 is the ring's, on ``ring_clk``)
``scan_out``        out  8      clk       scan chain outputs
``mbist_start``     in   1      clk       a rising level starts the memory test (from release 5.0)
``mbist_done``      out  1      clk       the memory test has ended
``mbist_fail``      out  6      clk       one bit for each bank that failed the memory test
==================  ===  =====  ========  =================================================================

Both streams follow the AXI4-Stream rules: a beat moves in a cycle in which ``tvalid`` and ``tready`` are both high,
and a source holds ``tvalid`` and its data until the beat moves.

Input stream
------------

A tile is one packet of 513 beats: a header beat (``s_axis_tuser`` high) and 512 pixel beats in column order,
azimuth fastest, with ``s_axis_tlast`` on the last.

Pixel beat:

=======  ============  =====================================
bits     field         format
=======  ============  =====================================
15:0     fore I        signed 16 bits
31:16    fore Q        signed 16 bits
47:32    aft I         signed 16 bits
63:48    aft Q         signed 16 bits
=======  ============  =====================================

Header beat:

=======  ===============  ======================================================================
bits     field            format
=======  ===============  ======================================================================
15:0     offset ``o``     signed, 12 fraction bits, azimuth samples (-8 to +8 less one step)
31:16    drift ``d``      signed, 16 fraction bits, samples per line (-0.5 to +0.5 less one step)
32       strip start      1 on the first tile of a strip
63:33    reserved         ignored
=======  ===============  ======================================================================

Every value of the offset and drift fields is legal.

Strips and packet errors
~~~~~~~~~~~~~~~~~~~~~~~~

The engine counts the tiles of each strip against ``N`` of the set that the strip took at its first header. A
complete tile is a header followed by 512 pixel beats. In normal operation the strip start bit is set exactly on
every ``N``-th tile. The following cases are handled as shown, and each sets its sticky flag in the status word:

====================================================  ==============  ==============================================
beat                                                  flag            outcome
====================================================  ==============  ==============================================
pixel beat with no tile open                          ``err_header``  dropped
header while a tile is open (fewer than 512 pixels)   ``err_header``  the open tile is dropped, the header opens a
                                                                      new one
``tlast`` on a pixel beat before the 512th            ``err_length``  the open tile is dropped
no ``tlast`` on the 512th pixel beat                  ``err_length``  the tile is complete and kept
``tlast`` on a header beat                            ``err_length``  the header is dropped, no tile opens, and
                                                                      an open tile is dropped (``err_header``)
strip start set on a tile other than the expected     ``err_strip``   the current strip ends short (no
first                                                                 ``m_axis_tlast``), a new strip starts here
                                                                      and has no reference
strip start clear on the expected first tile          ``err_strip``   the tile is dropped, and tiles are then
                                                                      dropped until one with strip start set
====================================================  ==============  ==============================================

The strip rules act when a header is accepted, and a strip begins only with a complete tile that carries strip
start. A header with strip start set ends an open strip that is not complete (``err_strip``) and makes the engine
expect a first tile. Its own tile is that first tile, unless it is dropped for a packet error, and the engine then
still expects a first tile. A header with strip start clear where a first tile is expected sets ``err_strip``, and
tiles are then dropped until one with strip start set, whatever becomes of this header's own tile. The headers of the
tiles dropped meanwhile set no further ``err_strip``. A header with
``tlast`` is dropped before the strip rules act.

After a core reset the engine drops tiles until one with strip start set, without an error. Pixel beats left over from
a tile that the reset cut off are pixel beats with no tile open, so they raise ``err_header``. A dropped tile does not
count towards its strip. Every tile that is not dropped is processed in full.

Output stream
-------------

One word per look cell, in index order (design plan, Look cells), with ``m_axis_tlast`` on index ``32 N - 1`` of a
complete strip:

=======  ===============  ====================================================
bits     field            format
=======  ===============  ====================================================
15:0     velocity         signed 16 bits
31:16    displacement     signed 16 bits
47:32    phase            ``dphi``, signed, units of pi/32768
55:48    index            look cell index in its strip
60:56    drop count       pixels dropped by the CFAR mask, 0 to 16
61       detect           drop count is not 0
62       reference        a clutter vector was used
63       fallback         the strip totals replaced the look cell's reference
=======  ===============  ====================================================

``m_axis_tready`` may be held low for any time. Words are then held in a 12-word FIFO, the reader stops starting
columns, and the input stream is held off with ``s_axis_tready`` once both tile bank pairs are full. Nothing is lost
or reordered.

Configuration ring
------------------

The ring register is 64 bits in the ``ring_clk`` domain. On a rising edge of ``ring_clk``:

* with ``ring_shift`` high, the register shifts towards bit 0: bit 63 takes ``ring_sin`` and bit 0 leaves on
  ``ring_sout``, which always shows bit 0;
* with ``ring_shift`` low, bits 63:48 take the status word; with ``ring_load`` high as well, bits 47:0 are offered to
  the core as a new set (below).

``ring_shift`` and ``ring_load`` together count as a shift. A host therefore writes a set by shifting 64 bits in, LSB
first, and pulsing ``ring_load``. The 64 bits that come out meanwhile are the previous contents, with the status
captured just before the first shift in bits 63:48.

=======  ==================  ================================================================
bits     field               format
=======  ==================  ================================================================
15:0     ``vs``              velocity scale, signed, 12 fraction bits
31:16    ``ds``              displacement scale, signed, 12 fraction bits
43:32    ``m``               CFAR multiple, unsigned, 4 fraction bits
46:44    ``N - 1``           tiles per strip, less one
47       ``clear``           clears the sticky flags of the core when the set is taken
63:48    status              read only (below); what is shifted into these bits is overwritten
=======  ==================  ================================================================

Status word:

=====  ================  ===========  ============================================================================
bit    name              domain       meaning
=====  ================  ===========  ============================================================================
48     ``cfg_loaded``    core         the core has taken a set from the ring since its last reset
49     ``overrun``       ring         sticky: a ``ring_load`` was refused (below)
50     ``busy``          ring         a load has been offered and not yet acknowledged
51     ``core_reset``    ring         the ring sees the core in reset, or not yet ready after it
52     ``err_header``    core         sticky packet error
53     ``err_length``    core         sticky packet error
54     ``err_strip``     core         sticky packet error
55     ``clipped``       core         sticky: a velocity or displacement was saturated to 16 bits (release 2.1)
63:56  zero
=====  ================  ===========  ============================================================================

Bits from the core domain reach the status word through two-flop synchronizers, so they lag the core by two or three
``ring_clk`` cycles.

Release 2.0 reads bit 55 as zero. From release 2.1, ``clipped`` is set in the ``clk`` cycle after the tail rounds a
velocity or a displacement that does not fit in 16 bits, which is the case in which the reference model's ``sat16``
changes the value and the word carries 32767 or -32768. A word's velocity is rounded three cycles and its displacement
one cycle before the word leaves the tail for the output FIFO, so the flag is set in the core at the latest in the
cycle in which the saturated word enters the FIFO, and before that word can be offered on ``m_axis``. Every status
captured on the fourth rising edge of ``ring_clk`` after that cycle, or later, shows it.

The flag marks the rounding, not the delivery. Words that wait in the output FIFO (up to 12) when a clear is taken
were rounded before it, so they leave after the clear without setting the flag again. The tail takes new scales only
from the first look cell of the next strip, so after a set that changes ``vs`` or ``ds`` with ``clear`` set, the rest
of the current strip, still on the old scales, can set ``clipped`` again. To learn whether the new scales saturate,
the host clears the flag once more after the first word of a strip on the new set has left.

Loading a set
~~~~~~~~~~~~~

A ``ring_load`` is accepted when the ring is neither ``busy`` nor sees ``core_reset``. On acceptance, bits 47:0 go into
the holding register, ``busy`` is set, and the request toggle flips. When ``clear`` is set, ``overrun`` is cleared on
acceptance. The core sees the toggle through a synchronizer, copies the holding register into its staged set a fixed
number of cycles later, while the ring keeps the holding register still, sets ``cfg_loaded``, clears its sticky
flags (the packet errors and, from release 2.1, ``clipped``) if ``clear`` is set, and flips its acknowledge toggle.
These steps all happen on one ``clk`` edge, so a set is taken whole or not at all, whatever either reset does
(section Resets). ``busy`` clears when the ring sees the acknowledge. A ``ring_load`` that comes while ``busy`` or
``core_reset`` is set is refused: nothing is offered, and ``overrun`` is set.

``busy`` clears within 4 ``ring_clk`` cycles of the ``ring_clk`` edge that accepted the load. A strip whose first
header is accepted before that edge uses the previous set, and one whose first header is accepted more than 10 ``clk``
cycles after it uses the new set. In between either set may be used, but only one of them, for the whole strip. The
staged set itself cannot be seen at the ports, so this strip rule is the one that binds.

Resets
------

Each reset acts on its own domain alone and neither raises nor blocks a transfer in the other.

Core reset (``rst_n`` low):

* ``s_axis_tready`` and ``m_axis_tvalid`` go low at once, and stay low during the reset and for at least the first two
  ``clk`` rising edges after ``rst_n`` rises; a beat offered in the first cycle after the reset ends waits, and is
  accepted once ``s_axis_tready`` rises;
* every tile held or open, every pixel and look cell in flight and every word in the FIFO is dropped;
* the staged set returns to its reset values, ``cfg_loaded`` and the core's sticky flags clear, and the next strip has
  no reference; tiles are dropped until one with strip start set;
* the ring sets ``core_reset`` on the first or second ``ring_clk`` rising edge after ``rst_n`` falls, drops any load
  that it was waiting on (``busy`` clears without an acknowledge), and refuses loads until the core is ready again, 16
  ``clk`` cycles after its reset has been released inside. A load that was in flight when the core reset began is
  lost, and ``cfg_loaded`` then reads 0. So is a load accepted after ``rst_n`` falls but before the ring shows
  ``core_reset``, as long as the ring clock's period is under 92 ns; with a longer period such a load can instead be
  taken whole once the core is ready.

Ring reset (``ring_rst_n`` low):

* the ring register, ``overrun``, ``busy`` and the request toggle clear, ``ring_sout`` is 0, and the ring ignores
  ``ring_shift`` and ``ring_load`` during the reset and for the first two ``ring_clk`` rising edges after
  ``ring_rst_n`` rises, and captures no status on them, so the status word is first captured on a later edge with
  ``ring_shift`` low; the holding register keeps its contents;
* the core keeps its staged set, its flags and its traffic. It sees the ring's reset through a synchronizer and
  ignores the request toggle from the second or third ``clk`` rising edge after ``ring_rst_n`` falls until the second
  or third after the ring's reset is released inside, so the ring's reset makes no update. A load accepted more than
  4 ``clk`` cycles before ``ring_rst_n`` falls is taken. One accepted later is either taken or lost, but whole: the
  staged set is then the old set or the new one, never a mix, and ``cfg_loaded`` and the ``clear`` of the sticky
  flags follow the same choice.

After either reset, each side's last-seen copy of the other's toggle follows its synchronizer without acting on it,
so no toggle is ever compared with a reset value.

Collisions and ordering
-----------------------

==============================================  =======================================================================
requests that meet                              outcome
==============================================  =======================================================================
look bank read and held write in one cycle      the read takes the macro, the write goes out in the next cycle; they
                                                are never for the same look cell
tile bank read and write                        never in one cycle: the loader waits for the reader (the reader has
                                                priority)
``ring_load`` while an update is outstanding    refused, ``overrun`` set; the outstanding update completes unchanged
``ring_load`` while the ring shows core reset    refused, ``overrun`` set
update against a strip start                    the strip takes the old or the new set whole, by the bound in Loading a
                                                set
``m_axis_tready`` low                           words wait in order; the reader and then ``s_axis_tready`` hold off
two loads between two strip starts              the later strip start takes the last staged set; the earlier set is
                                                never used
packet error and taken ``clear``, one cycle     the error's flag is set after that cycle: the clear acts first
saturation and taken ``clear``, one cycle       ``clipped`` is set after that cycle: the clear acts first (release 2.1)
``clear`` taken between saturation and word     ``clipped`` is clear, although the saturated word leaves the tail after
                                                the clear (release 2.1)
==============================================  =======================================================================

Scan
----

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the core's flops and shift on ``clk``;
chain 7 holds the ring's flops and shifts on ``ring_clk``. In the ``shift`` mode both clocks run at 40 ns with
``scan_en`` and ``test_mode`` high. In functional use ``scan_en`` and ``test_mode`` are held low, and ``scan_out`` then
carries no function.

Memory test
-----------

From release 5.0 a rising level on ``mbist_start``, sampled at a rising edge of ``clk`` after a low one, starts a
test of the six SRAM banks. ``mbist_done`` and ``mbist_fail`` fall at the next edge. ``mbist_done`` rises exactly
7,430 edges after the edge that sampled ``mbist_start`` high, together with ``mbist_fail``, and both hold until the
next run starts or the core is reset. A bit of ``mbist_fail`` is set for each bank that read a wrong value:

=====  =====================================
bit    bank
=====  =====================================
0      fore bank of tile 0 (``u_fore0``)
1      fore bank of tile 1 (``u_fore1``)
2      aft bank of tile 0 (``u_aft0``)
3      aft bank of tile 1 (``u_aft1``)
4      look bank 0 (``u_look0``)
5      look bank 1 (``u_look1``)
=====  =====================================

The rules around a run are these:

* The host starts a run only while the engine is idle: no tile accepted since the core reset, or all words of the
  last tile delivered and ``s_axis_tvalid`` low. A run started during traffic still ends after 7,430 edges, but its
  ``mbist_fail`` is not defined, and the stream is lost until the next core reset.
* A rise is seen one edge after the pin register samples it. A rise seen during a run, up to and including the edge
  that raises ``mbist_done``, is ignored; one sampled at that edge is seen at the next and starts a run at once.
* Both the pin register and its previous sample reset to 1, so a level held high through a core reset starts
  nothing. After ``rst_n`` rises the host holds ``mbist_start`` low until the third rising edge of ``clk`` (the
  first with ``test_mode`` high), and then raises it.
* A core reset during a run stops it: ``mbist_done`` and ``mbist_fail`` go low, and the banks keep a partial pattern.
* After a run the banks hold zeros, and the look statistics of the previous strip are gone. The host resets the core
  before it streams again, so that the first strip has no reference, as after any reset.
* With ``test_mode`` high the banks stay on their test port, so the function cannot reach them, and a run behaves as
  with ``test_mode`` low. While the chains shift (``scan_en`` high) no access reaches the banks, which keep their
  contents. ``test_mode`` changes only while ``rst_n`` is low.
* With ``mbist_start`` held low the engine behaves at its functional ports exactly as release 4.0.
