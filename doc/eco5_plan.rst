Dipladenia-WB release 2.5 change plan
=====================================

Release 2.5 is release 2.4's function with one repair, and reads the ID
0x5742_0205. With writeback on and the panel off, no frame is lost any more
for a full frame queue or a write buffer without a free word, whatever
``bl_ready`` followed when the frame's first beat came. Releases 1.0 to 2.4
patches and then release 2.5's (``eco/eco5/``) are applied to a copy, which
is synthesized with unit names at 833 ps as release 2.1's RTL was, and laid
out anew with release 2.2's recipe (``flow/eco5.mk``).

The fault
---------

``bl_ready`` follows one of three sources, chosen from the settings of the
beat in the input register (``pixel_input``): the panel FIFO's room when the
frame's set has the panel on, the write buffer's room flag when it has
writeback on and the panel off, and 1 when both are off. When a first beat
takes a set with writeback on and the panel off after a frame with the panel
on or writeback off, that beat and the one whose handshake falls in the next
cycle are taken under the previous source. The room flag never counted
them. In releases 1.0 to 2.4 ``frame_admission`` then refused the first of
them on a full queue (``frames_full``, four frames), or on no free word
(``free_empty``) without a layout change, and the whole frame was lost.

The ready selection cannot move earlier. A first beat can come on any
beat of a live frame (a ``bl_sof`` in mid-frame cuts it and starts a new
frame), and a live frame's beats must never wait for the write buffer. So
the two beats must find room when they arrive.

The repair
----------

- The frame queue (``u_frame_queue``) has five entries. A first beat whose
  set has the panel live finds it full at four, as before, so every drop of
  a live frame stays where it was. A first beat with the panel off finds it
  full only at five.
- Before the two beats, the queue holds at most four frames. Frames with
  the panel live stop at four, and while ``bl_ready`` follows the write
  buffer the room flag is closed at four (``frame_count + a + b +
  2 (bl_ready | wb_room) <= 3``, from release 2.4). Frames with writeback
  off take no entry.
- Of the two beats, only one takes the fifth entry. If the second is a
  first beat as well, it cuts the first one's frame at once (a frame of one
  beat is a geometry error, dropped whatever else happens). So a first beat
  with the panel off that has another first beat behind it in the input
  register (``input_start``) is refused where it would take the fifth
  entry, or start a restart that waits for the buffer to drain
  (``doomed``). Its frame raises FRAME_DROPPED once and writes nothing, as
  it would when taken and cut. Refusing it also keeps a live frame that
  follows from meeting a waiting restart, since a live frame's words,
  taken or refused, cannot wait behind one (review P1).
- After the two beats the room flag holds the blender while four or more
  frames are queued, and opens one cycle in three from three, so a later
  change of ready selection again finds at most four frames.
- A first beat with the panel off that finds no free word, with no restart
  pending, is taken as a restart (``no_word``). Its words are counted aside
  in ``pending_words``, the writer holds them until the buffer is empty and
  the drain has reached the frame, and the count is then loaded afresh, as
  for a layout change. ``pending_next`` keeps the room flag closed
  meanwhile. The frame waits longer than the free words alone would need,
  but the path is release 1.0's layout restart and needs no new count.
- ``rebase`` follows ``!restart`` instead of ``!layout_change``, so such a
  restart does not rebase the margin (the load sets it).
- ``flop_fifo`` wraps its indices at a depth that is not a power of two. The
  other queues keep their depths and their logic.

Every first-beat rule was checked for the same assumption:

- ``frames_full`` and ``free_empty``: repaired as above. A first beat with
  the panel off that finds five frames queued is still refused; no input
  reaches it, and the assertion ``frame_queue_overflow`` watches the queue
  in simulation.
- A live first beat right behind a panel-off restart that waits for the
  buffer to drain is still taken or refused by the live rules, and its
  words then wait behind the restart, which the word queue cannot hold.
  The ``doomed`` refusal removes the case of the next cycle. The case two
  beats later, after a layout change, needs two sets taken within three
  cycles, which only a ``rst_cfg_n`` that leaves a set pending allows. It
  is a fault of every release and stays open (review P2).
- A layout change with the panel off is a restart, as before, and takes an
  entry like any other first beat.
- ``cut_pending`` and ``cut_tile`` drop frames in tile order after a band
  is cut, whatever the panel setting and whatever ``bl_ready`` followed, as
  Drop specifies. The flag is open for them.
- ``flushing`` and ``clear_start`` drop frames for a clear that the AXI side
  asked for, also specified whatever ``bl_ready`` followed.
- ``wb_allowed`` drops a tile-order frame of 16 bpp or a height not a
  multiple of 4 at its first beat, specified.
- ``take_blocked`` keeps a pending set with the panel on for a later frame
  while a panel FIFO clear is under way. It does not refuse the beat.
- A beat that opens a word with none free cuts its frame (``no_room``).
  The second of the two beats never opens a word, since the first beat
  opened it, unless it is a first beat itself, and then it is handled as
  above. Beats after them come under the write buffer's flag.

Queue sizes
-----------

With five frames queued, seven frames can be open at once: the five, the
one that the drain works on, and the one before it, whose last descriptor
can still wait for room in the descriptor FIFO while the drain starts the
next frame. ``open_frames`` counts up to seven in its 3 bits, which an
assertion (``open_count_overflow``) watches. The frame end
queue (8) holds the ends of the five queued frames and of the one being
drained. The token and word queues depend on the beats in flight, which are
unchanged, and the frame tag (3 bits) depends only on the frames whose
bursts are on the AXI side.

Why a new layout
----------------

The fifth entry takes 74 flops with a clock gate of their own, a fifth input
on the head select of 74 bits, and a third index bit on each pointer. Spare
flops have no clock gate, so each would also need a two-way select to hold
its value. Release 2.2's 62 spare groups hold 124 flops but only 124
two-way selects (an AOI22 and an OAI22 a group), spread over the whole core
and mostly more than 50 um from the queue, which the 833 ps clock cannot
afford on the queue's head path. So release 2.5 is laid out anew with
release 2.2's recipe: the same outline (220.32 x 146.88 um), pins, macro
rows, power grid, clock plan, spare groups, scan stitching and last stage.
The sign-off configuration holds the outline, ports, pins and their order
to release 2.4's layout.

Tests
-----

- ``ready_change`` (``make test-eco5``) fills the frame queue with 12 to 16
  live frames of one burst, or leaves no free word with a live frame of
  1,920 x 6, with the AXI side held, or sends a frame with writeback off in
  between, and then a frame with the panel off whose first beat comes
  before ``bl_ready`` follows the write buffer, alone or followed at once by
  a second first beat, at 32 and 16 bpp, with 0 to 7 idle cycles before it
  and with the panel sink held. Every burst and its data, FRAME_DONE for
  each frame, FRAME_DROPPED and GEOMETRY_ERROR are checked at the ports,
  and the live frames beyond the queue must still be dropped.
- ``ready_sets`` takes a different set with each of the two first beats,
  after ``rst_cfg_n`` left the panel-off set pending, with the live set's
  copy timed to the change's first beat, so that the fifth entry, the
  layout restart and the no-free-word parts of ``doomed`` all act.
- On release 2.4's RTL with release 2.5's bench and model
  (``make test-eco5-loss``), ``ready_change`` reports FRAME LOST with every
  seed. ``ready_sets`` stops there on a word queue assertion before its
  verdict, so the loss run leaves it out.
- ``make test-eco5-mutants`` runs both on 29 mutants of the new lines. 26
  are killed, by the bench's checks or by the RTL's queue assertions. Two
  are listed as equivalent (``no_word`` without ``!restart_pending``, and
  ``rebase`` on ``!layout_change``), and one, the open-frame assertion's
  bound at six, survives because no case leaves seven frames open.
