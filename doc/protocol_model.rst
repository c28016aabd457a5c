Prepass protocol models
=======================

The ordering scoreboard is the part of Kembs-CRS where a protocol error
would be silent: a word credit returned early lets the prepass overwrite a
mask word that is still to be read, and an epoch that aliases skips a replay.
We check the protocol with two small Murphi models. The message model has the front end, the prepass and the block
exchanging transfers with no notion of time, and a transfer that the
receiving side does not expect is an error. The pipeline model has the
scoreboard, the write buffer, the read pipeline, the pair buffer and the
credit walk one clock cycle per step, with the prepass, the front end and the
compress as free inputs. Both run with rumur, which turns a model into a C
verifier that explores every reachable state.

``make model`` installs rumur with apt-get if it is missing, generates and
compiles both verifiers (gcc -O2 -mcx16, four threads) and runs them. It
fails on an assertion, an invariant, a deadlock, a case that was never
reached, a verifier that prints no summary, or a run longer than five
minutes. It is not part of CI.

Sizes
-----

Both models run at the smallest size at which requests collide. Two tags
make a tag come back while its previous draw is still in the expansion. A
ring of four words in two banks wraps inside a two-word draw and makes every
pair read meet every write on a bank. A two-bit epoch aliases after four
markers.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - message model
     - pipeline model
   * - window (tags)
     - 48
     - 2
     - 2
   * - mask ring
     - 4,096 words, 16 banks
     - 4 words
     - 4 words, 2 banks
   * - words per draw
     - 1 to 4,096
     - 1 or 2
     - 1 to 3
   * - segment store
     - 256 records
     - 2 records
     - not modelled
   * - epoch
     - 8 bits, marker held at 255 ahead
     - 2 bits, marker held at 3 ahead
     - one class per draw
   * - descriptor queue
     - 128
     - 2
     - window slots only
   * - pair buffer
     - 6 pairs
     - not modelled
     - 2 pairs
   * - draws in the expansion
     - up to the window
     - 1
     - up to the window

The pair buffer is cut to two entries. With two tags and draws of at most
two pairs no more than four pairs can wait for the compress, so six entries
would never fill and the rule that reads issue only into free entries would
go unchecked.

Message model
-------------

``model/crs_messages.m`` holds the front end, which offers draws (empty,
list or strip) and epoch markers in API order through a two-item stream that
the draw port and the prepass read at their own pace. The prepass takes a tag
at the start of each draw and allocates its words contiguously, spending
the word credits before it sends any word. It sends every word (one zero
word for an empty draw) in any order, and segment records in API order,
spending one segment credit per record. It reads a marker only after the
draw port has accepted it, and each word carries the epoch in force when it
is sent. The block stamps draws with its epoch, holds back a marker that
would put the epoch three or more ahead of the oldest draw not yet retired,
counts words and records per tag, retires strictly in order, expands or
skips, and returns credits in beats through a one-place channel.

Ring positions are kept relative to the release pointer, epochs relative to
the draw port's epoch, and segment entries relative to the oldest one not
returned. These rotations change no comparison and keep the model from
visiting every state once per offset.

It checks:

* ownership: no ring word or segment entry is spent twice, no tag is held by
  two started draws, every word falls inside its draw's words, no surplus
  word or record arrives, and no tag comes back before the prepass took it
  or while its draw is still sending;
* credit totals: the credits at the prepass and in flight always equal the
  free words and free entries, and never exceed the totals;
* data: a word is read only after it was written, and released only after
  its read landed or its draw was skipped or replayed;
* order: draws retire in API order, tags come back in the order taken, and
  words and records come back in ring order;
* epochs: a draw replays exactly when one of its words was culled under
  another epoch than its stamp;
* deadlock: some transfer can always move. Every rule except the front
  end's moves a transfer forward, so a stuck protocol ends, once the stream
  is full, in a state where no rule is enabled, which rumur reports.

It leaves out timing, banks, the pair buffer and the queue port, prepass
protocol errors, resets and the memory test. The queue is as deep as the
window, so a descriptor never waits in the queue for a window slot.

Pipeline model
--------------

``model/crs_pipeline.m`` takes one step per clock cycle. In each cycle the
prepass may offer one word and start a draw, the front end may fill the next
window slot, and the compress may take the oldest pair. A draw's class
(culled, surviving or stale) stands in for its verdict bits and epochs.

A cycle does, from the registers at its start:

#. The read request in its flop, if any, uses both banks of its word pair.
#. The write buffer writes its word unless the read uses the same bank, and
   the word is counted for its tag at this write.
#. A new word enters the write buffer if it was empty or just wrote.
#. The read issued two cycles earlier lands in the oldest reserved pair
   entry, and the compress may take the oldest full entry. Taking the last
   pair of a draw finishes it.
#. The release pointer moves to the frontier and one credit beat carries
   the released words and the oldest returnable tag.
#. The replay unit issues one pair read if a pair entry is free, reserving it.
#. Retire selection retires every complete draw from the head that needs no
   expansion, and issues the first one that does if the replay unit had
   issued every read of the previous draw at the start of the cycle.

It checks the same ownership, credit, data and order properties as the
message model at cycle level, and that draws finish in API order.

It leaves out epochs and markers, segment records and the segment walk,
empty draws (a culled one-word draw behaves the same), the descriptor queue
port, the port register ahead of the write buffer, the compress and lane
timing beyond one pair per cycle, and the output stage.

Results
-------

Both models pass. The run below used four threads each on a shared
15-core machine, so the times vary with load.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - message
     - 11,800,936
     - 41,002,160
     - 51 s
   * - pipeline
     - 489,872
     - 3,869,728
     - 50 s

Each model also states cases that must be reached, and the run fails if one
is not. All were reached: a word and a record before their descriptor, a
replay, a stale empty draw that does not replay, a marker held back, the
prepass ahead of the draw port, a skipped draw waiting behind an expansion,
the whole ring returned in one beat, a write waiting on a read of its bank,
a read waiting for a free pair entry, two draws retiring in one cycle and a
beat carrying both words and a tag.

With the queue three deep, as before it was cut down, the message model had
20,870,792 states and passed, but took over three minutes on the loaded
machine.

Decisions
---------

These are decisions we had to take to write the models, and they are rules
for the RTL and the benches:

* The front end gives an epoch marker to the prepass only after the draw port
  has accepted it. The hold-back bounds only the block's epoch, so without
  this rule the prepass can run far enough ahead to alias (counterexample 2).
* A survivor word can arrive before its descriptor enters the window. The
  scoreboard slot keeps the epoch of the first word written and a flag that a
  later word differed, and compares with the stamp once both are known.
* The release pointer moves to a frontier, which is the oldest word of an
  expanded draw whose read has not landed, or else the first word of the
  oldest draw not yet retired, or else the end of the words of the accepted
  draws. Words of skipped and replayed draws therefore go back only when
  every older word has. The pointer, the frontier and the distance between
  them carry 13 bits, because a beat can return all 4,096 words
  (counterexample 7).
* A replayed draw goes through the pair buffer as all-ones pairs without a
  ring read, so the compress sees draws in issue order. Its words are
  released by the frontier rule, never at landing.
* Retire selection issues a draw only when the replay unit has issued every
  read of the previous one, as seen in a flop at the start of the cycle
  (counterexample 9).
* Tags go back in API order from a return queue, one per beat. A skipped
  draw behind a draw still in the expansion waits for it.
* The prepass sends words and segment records independently, so a draw
  waiting for a segment credit never holds back the words of an older draw.
* The hold-back is measured from the oldest draw not yet retired. Measuring
  from the oldest incomplete draw also passes the message model (15,863,326
  states), so either rule is safe, and we keep the stricter one.

Removing the stall of a write on a bank being read breaks no property of
the pipeline model. The stall exists because every macro is single-port.
Credits keep a write and a read of one address apart by several cycles, so
it is not needed for ordering.

Counterexamples
---------------

Each counterexample below came from a model with one rule changed, and each
gives a bench test. Sizes are the model's, and the last sentence gives the
case at full size.

.. list-table::
   :header-rows: 1

   * - no.
     - change
     - scenario
     - rule and bench test
   * - 1
     - no marker hold-back
     - Draw 0, one word, is stamped epoch 0 and started. Four markers are
       accepted and read by the prepass, which culls the word under epoch 4.
       That reads as 0, so draw 0 is not replayed.
     - Hold back the marker (DR-13). Bench: the prepass model delays a
       draw's words while 300 markers follow it. ``draw_ready`` must stay
       low at the 255th marker until the draw retires, and the draw replays.
   * - 2
     - prepass reads markers the draw port has not accepted
     - Draw 1 is stamped epoch 1 and started. The draw port holds back a
       marker while draw 0 is open, but the prepass has read two markers
       past it. After draw 0 retires one more marker is accepted and the
       prepass reads one more, reaching epoch 5. It culls draw 1 under
       epoch 5, which reads as 1, so draw 1 is not replayed.
     - The front end gives a marker to the prepass only after the draw
       port accepted it. Bench: the front-end model feeds the prepass model
       from the accepted stream, and a marker burst with a held draw shows
       no marker reaching the prepass while ``draw_ready`` is low.
   * - 3
     - an empty draw completes with no word
     - A marker and an empty draw arrive. The draw completes and retires as
       soon as its descriptor is in, before the prepass has taken its tag,
       so the tag credit would go back to a prepass that holds every tag.
     - An empty draw has one zero word. Bench: an empty draw that the
       prepass model starts late. No beat with ``pp_credit_draw`` may come
       before its zero word is sent.
   * - 4
     - release ignores expanded draws still reading
     - A one-word surviving draw is issued, and the next beat returns its
       word before the expansion has read it.
     - Release only behind landed reads (DR-01). Bench: the DR-01 run of a
       slow dense draw followed by culled and replayed draws on a full
       ring, with the prepass model writing as soon as credits allow.
   * - 5
     - words counted at the port
     - Draws 0 and 1 are culled, one word each. Draw 0's word waits in the
       write buffer, draw 0 is counted complete, retires and returns its
       word, and the pending write then lands on an address that is free
       again.
     - Count a word at the bank write. Bench: the last word of a culled
       draw waits behind an expansion read of its bank while the prepass
       model reuses credits at once. Every later draw's output is checked.
   * - 6
     - release at read issue
     - A one-word surviving draw issues its read, and in the next cycle the
       release pointer passes the word, one cycle before the data lands.
     - Release only landed words. Bench: dense one-word draws on a full
       ring, the prepass model reusing each credit in the cycle after the
       beat.
   * - 7
     - release pointer without a wrap bit
     - Draw 0 (one surviving word, ring word 0) and draw 1 (three culled
       words, ring words 1 to 3) fill the ring. When draw 0's read lands all
       four words are releasable, the distance reads as zero, no credit
       goes back and the prepass waits forever (deadlock). At full size
       all 4,096 words are owed at once.
     - Pointers and distance carry 13 bits. Bench: a one-word surviving
       draw followed by a culled draw of 4,095 words and a third draw. All
       4,096 credits must come back (the block returns them in two beats,
       1 and 4,095) and the third draw must complete; a culled draw of the
       whole ring must come back in one beat of 4,096.
   * - 8
     - reads issued without a free pair entry
     - With the compress stalled, a one-word and a three-word surviving draw
       need three pair reads, and the third has no entry.
     - Reads issue only into free entries (DR-02). Bench: dense draws with
       ``af_ready`` low for 100 cycles, then high, checking every primitive.
   * - 9
     - issue while the replay unit still has reads to issue
     - A three-word surviving draw needs two pair reads. The next draw, one
       surviving word, is issued before the second read, which is lost, and
       the release walk passes a word that was never read.
     - Issue only after every read of the previous draw has been issued.
       Bench: back-to-back dense draws of three words and one word, with
       both complete before the first is issued, checking every primitive.

The changed models are not kept. Each was made by editing one rule in a copy
and running it with rumur in the same way.
