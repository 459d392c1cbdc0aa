Dipladenia-WB release 2.6 change plan
=====================================

Release 2.6 is release 2.5's function with one repair, and reads the ID
0x5742_0206. A frame with the panel live no longer overflows the write
buffer's queues when its first beat comes while a restart of the layout
waits for the buffer to drain. Releases 1.0 to 2.5 patches and then release
2.6's (``eco/eco6/``) are applied to a copy, which is synthesized with unit
names at 833 ps and laid out anew with release 2.2's recipe, as release 2.5
was (``flow/eco6.mk``).

The fault
---------

A first beat with the panel off that starts a new layout while the buffer
holds data is taken as a restart: its words wait in the writer's word and
token queues until the buffer is empty. The room flag learns of the restart
two cycles after the handshake, and ``bl_ready`` falls two cycles later, so
the blender can hand over three more beats. When one of them is a first
beat that takes a set with the panel live (two sets within three cycles,
which a ``rst_cfg_n`` that leaves a set pending allows), ``bl_ready``
follows the panel FIFO from then on. Releases 1.0 to 2.5 took such a frame
when its layout matched, or refused it, and in both cases the packer made
words of all its beats. A live frame is never held, so its words, kept or
discarded, piled up behind the restart until the word queue (4 words) and
the token queue (16) overflowed. Bursts then went to addresses of no frame,
with AWLEN up to 15, and the free count was lost until a reset. Release
2.5's ``doomed`` refusal covers only a first beat with another first beat
right behind it.

The repair
----------

- A first beat with the panel live is refused while a restart is pending
  (``restart_pending``), with or without a layout change. Its frame raises
  FRAME_DROPPED and writes nothing, as Drop specifies for a frame that finds
  no room at its first beat.
- Only kept beats make words. ``frame_admission`` gives ``beat_keep``
  (``accept`` for a first beat, ``writing & !cut`` for any other), which
  the converter's writeback marker takes one stage in, so the packer makes
  no word of a beat whose frame is refused or cut. A word token is pushed
  only for a kept word (``token_word = closes & token_keep``). The writer's
  discard path is no longer used.
- A frame with the panel off and another layout can start a second restart
  while one is pending, since its first beat can come before the room flag
  holds the blender. In release 2.5 the pending state ended with the first
  restart done, and a live frame could then be taken behind the second. The
  pending state and the load of the free count now end with the last
  restart, when the writer's epoch (``write_epoch``) equals the admission's
  (``epoch``). The 2-bit epochs tell apart up to three pending restarts,
  which the assertion ``restart_epoch_wrap`` watches in simulation.
- Two first beats that take different sets within the pipeline's depth
  (four cycles, again after ``rst_cfg_n``) left the packer reading the
  second set at the first frame's start, since it latched the format from
  the frame settings five stages after the write buffer. With a different
  word size the first frame's kept word never came, and the writer waited
  at its token for good; releases 1.0 to 2.5 wrote stray words instead. The
  converter now carries each beat's word size (``half``) in its markers,
  read with the beat's own settings as the write buffer reads them, and the
  packer uses it. The pixel formats of such a frame, which is cut after at
  most four beats and writes nothing, still follow the later set.
- The live panel is not held for the write buffer beyond the ready
  selection's lag (*Dipladenia-WB interface*, Ready), and frames with the
  panel off are taken as before.

Every first-beat rule of release 2.5 was checked for the same assumption,
that a frame's words can wait behind whatever is in the queues:

- ``frames_full``, ``free_empty`` and the layout change with the panel
  live refuse the frame, whose words now stay out of the queues.
- ``doomed`` stays. It still saves the fifth entry and a restart for a first
  beat that the next beat cuts.
- ``cut_pending``, ``cut_tile``, ``flushing`` and ``clear_start`` refuse as
  before. During a clear the writer passes restarts at once, and refused
  frames no longer put words in front of the flush.
- ``no_room`` cuts a frame whose beat finds no free word. The rest of that
  frame makes no words, where in release 2.5 they were discarded one by one.
- A frame with the panel off behind a pending restart is taken, and its
  words wait as in release 2.5. The room flag holds the blender after the
  three beats of its skid.

Limits
------

- A further live frame cannot reach the queues while a restart is pending,
  so what waits behind restarts comes only from frames with the panel off,
  at most two words each before the room flag holds the blender. Each such
  frame after a live one needs its own ``rst_cfg_n`` timed to a first beat.
  Three of them within one pending restart, with the AXI side held, can
  bring five words to the 4-word queue, and a fourth pending restart would
  wrap the epochs. Neither is reached by any test.

Why a new layout
----------------

The first version of the repair, without the word size marker, maps onto
18 spare cells of release 2.5's layout with no flop. The cone comparison
agreed on every sink with the map, but sign-off's equivalence of that
layout found the next state of 25 registers (the free count, the margin
and the room flag) differing from the synthesized RTL, a cause that was not
traced before the word size fault made the question moot (run R31). The word size
marker adds five flops on ``clk_core``, which must reset with the core and
shift on a chain like every other. Spare flops are on no chain and take no
clock, so they would stay untested and add sinks to the clock tree. Release
2.6 is therefore laid out anew with release 2.2's recipe, at release 2.5's
outline, pins and pin order, which sign-off's ``frozen`` check holds to
release 2.5's layout. The spare map and its flow stay in the tree
(``eco/eco6/spare_map.txt``, ``flow/eco6_spare.mk``, outside the build).

Tests
-----

- ``restart_live`` (``make test-eco6``) runs the fault's case with the live
  frame's first beat one, two and three beats after the restart's, with one
  and two earlier frames waiting, the second set's arrival swept a cycle at
  a time across the first beat, a second restart pending, and 16 bpp. It
  checks every burst against the frames' addresses and lengths, the data,
  FRAME_DONE and FRAME_DROPPED, that the live frame is never held, and the
  frames that follow.
- On release 2.5's RTL with release 2.6's bench and model (``make
  test-eco6-loss``) it must fail with every seed.
- ``make test-eco6-strict`` holds the live frame to no wait at all. It
  fails on the one-cycle lag of the ready selection at the frame's second
  beat, which every release has, and is a listed miss outside CI.
- ``make test-eco6-mutants`` runs it on mutants of the new lines.
