Dipladenia-WB release 2.7 change plan
=====================================

Release 2.7 is release 2.6's function with one repair, and reads the ID
0x5742_0207. A frame with the panel live whose first beat comes in the few
cycles that a layout restart takes on an empty buffer is written again, as
in releases 1.0 to 2.5. Releases 1.0 to 2.6 patches and then release 2.7's
(``eco/eco7/``) are applied to a copy, which is synthesized with unit names
at 833 ps and laid out anew with release 2.2's recipe, as releases 2.5 and
2.6 were (``flow/eco7.mk``).

The fault
---------

Release 2.6 refuses a first beat with the panel live whenever a restart is
pending (``restart_pending``). A live first beat of a new layout that finds
the buffer empty is itself taken as a restart, and the pending state lasts
until the writer has done it (``restart_done`` with the last epoch), two
cycles even with nothing in the buffer. A live frame whose first
beat comes in those cycles, for example after a frame cut after one or two
beats, is dropped with FRAME_DROPPED although no cause that Drop names
holds (*Dipladenia-WB interface*, Drop).

The repair
----------

- ``frame_admission`` keeps a mark (``restart_waits``) beside the pending
  state. It is set when a restart is taken while the buffer holds data
  (``!buffer_empty``), or behind a pending restart that has it, and cleared
  with the pending state.
- The live refusal reads the mark instead of the pending state. A restart
  taken on an empty buffer refuses no live frame, and the frames behind it
  reserve their words aside until the count loads, as the restart's own
  frame does.
- A restart that waits for the buffer to drain keeps refusing live frames
  until it is done, so no live frame's words queue behind it (release
  2.6's repair).

A live frame behind a restart on an empty buffer puts its words behind the
restart token. The writer passes that token as soon as the restart's frame
is at the head of the frame queue, one cycle after its first beat, so the
restart is done before the frame's first word leaves the converter and
nothing piles up in the 4-word queue. A probe of ``restart_empty`` (seed 1)
shows the pending state high for the two cycles after the restart's first
beat, the writer's restart in the first of them, and no word pushed into
the queue while it is pending.

A mark from the write buffer alone (drain active, or a queued frame of the
writer's epoch) needs no flop, but it reads the restart's own frame as old
data in the cycle after the writer's restart and would refuse a live frame
there. The mark is one flop on ``clk_core``, reset with the core.

Why a new layout
----------------

The mark must reset with the core and shift on a chain like every other
flop. Spare flops are on no chain and take no clock, so the mark would stay
untested by the scan patterns and add a sink to the clock tree. Release 2.7
is therefore laid out anew with release 2.2's recipe, at release 2.6's
outline, pins and pin order, which sign-off's ``frozen`` check holds to
release 2.6's layout.

Limits
------

- Release 2.6's limits on frames with the panel off behind a waiting
  restart stand (*Dipladenia-WB release 2.6 change plan*, Limits).

Tests
-----

- ``restart_empty`` (``make test-eco7``) runs the case above with the cut
  after one to eight beats, at 32 and 16 bpp. The next two frames must be
  written whole with FRAME_DONE, the second first beat must be accepted
  exactly the cut's length after the first, and the cut frame may write
  only its whole segments (Drop). It then reruns ``restart_live``'s
  waiting restart, where a live first beat one to three beats behind must
  still be refused with nothing written.
- ``make test-eco7`` also runs release 2.6's ``restart_live``,
  ``ready_change`` and ``ready_sets`` on release 2.7's RTL.
- On release 2.6's RTL with release 2.7's bench and model (``make
  test-eco7-loss``) ``restart_empty`` must report the refused live frame
  with every seed.
- ``make test-eco7-mutants`` runs the tests on seven mutants of the new
  lines.
