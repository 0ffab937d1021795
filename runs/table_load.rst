============================
Table load of the way hashes
============================

Release 1.2 replaces the fold hash of the engine's four ways by the mask hash
of eco/way_hash/masks.txt (seed 1, at most seven key bits a row bit). The
table-load model of the reference model was run on both hashes and on an
ideal hash (a keyed BLAKE2 byte per way) to check the load goals of the
change. Every figure here comes from the model and none from the RTL. The
runs are of the working tree ahead of the release 1.2 commit, named below by
their commands.

Runs
====

- mask search at ``python3 scripts/hash_masks.py --seed S --max-weight W
  --out FILE`` for W of 5 and 6 and S of 0 to 3 (17 to 29 s each, exit status
  1, no masks within 400,000 steps), and for W of 7 and S of 0 and 1 (11 s
  and 3 s, masks found),
- table-load model at ``python3 -m model.table_load --hash mask fold
  --seeds 500 --jobs 3`` (95 s, exit status 1 from the fold hash's goals),
- table-load model at ``python3 -m model.table_load --hash uniform --seeds
  500 --jobs 3`` (45 s).

Each fill inserts keys into an empty engine table (4,096 bucket entries and
a 24-entry stash) by a random walk of at most 200 kicks, until the first
insertion fails or the set runs out of keys. The load is the share of the
bucket entries in use at that point. The random sets are seeds 1 to 500. The
structured sets are filled in a fixed order with the builder's seed 1:

.. list-table::
   :header-rows: 1

   * - Set
     - Keys, in order
   * - sequence
     - labels 0, 1, 2 and on, in context 0
   * - contexts
     - labels 0 to 255 in each of contexts 0 to 15, context by context (4,096 keys)
   * - stride-2, stride-16, stride-256
     - labels from 0 at that stride, in context 0 (stride 256 gives 4,096 keys)
   * - shared-labels
     - labels 0 to 15 in each of contexts 0 to 255, context by context (4,096
       keys)

The goals of release 1.2 are a mean of at least 0.995 and a worst of at
least 0.990 over the 500 random seeds, and at least 0.990 for every
structured set, shared-labels included.

First mask set
==============

The first masks (seed 0, at most five key bits a row bit, 155 in all) met
every rule of the ECO and loaded the random seeds to a mean of 0.9999 and a
worst of 0.9990 (seed 60), and every other structured set to 1.0000. They
failed the shared-labels set at 0.1875 (792 keys, 24 in the stash), because
each way had rank 3 to 5 on key bits [9:0] and one label fitted in at most
376 contexts. The mask search was given a further rule, rank 8 of every way
on key bits [7:0] and [9:2], and the masks were replaced. At most five or
six key bits a row bit gave no masks from seeds 0 to 3, so the release uses
at most seven, which still takes three levels of two-input XOR.

Results
=======

.. list-table:: Load of the bucket entries
   :header-rows: 1

   * - Set
     - Mask (release 1.2)
     - Fold (release 1.1)
     - Ideal
   * - random, mean
     - 0.9999
     - 0.9811
     - 0.9999
   * - random, worst
     - 0.9990 (seed 171)
     - 0.9065 (seed 323)
     - 0.9985 (seed 248)
   * - random, best
     - 1.0000
     - 1.0000
     - 1.0000
   * - random, keys placed (mean, worst)
     - 4,119.7, 4,116
     - 4,042.5, 3,737
     - 4,119.7, 4,114
   * - sequence
     - 1.0000
     - 0.8125
     - 0.9995
   * - contexts
     - 1.0000, keys ran out
     - 1.0000, keys ran out
     - 0.9988, keys ran out
   * - stride-2
     - 1.0000
     - 0.8750
     - 1.0000
   * - stride-16
     - 1.0000
     - 1.0000
     - 1.0000
   * - stride-256
     - 1.0000, keys ran out
     - 0.8750
     - 0.9995, keys ran out
   * - shared-labels
     - 0.9993, keys ran out
     - 1.0000, keys ran out
     - 0.9993, keys ran out

The mask hash meets every goal, at the level of the ideal hash, and 389 of
its 500 random seeds fill every bucket entry. From the first run::

   PASS mask random, 500 seeds: load mean 0.9999 worst 0.9990 best 1.0000 (goal mean 0.995 worst 0.990)
   PASS mask sequence: load 1.0000, 4120 keys, 24 in the stash, first failed insertion (goal 0.990)
   PASS mask shared-labels: load 0.9993, 4096 keys, 3 in the stash, keys ran out, every key placed (goal 0.990)
   FAIL fold random, 500 seeds: load mean 0.9811 worst 0.9065 best 1.0000 (goal mean 0.995 worst 0.990)
   FAIL fold sequence: load 0.8125, 3352 keys, 24 in the stash, first failed insertion (goal 0.990)

The shared-labels set places every key with the mask hash, but it needs 2,431
kicks (longest walk 114) and three stash entries, where the fold hash places
it without a kick. The ideal hash gives the same 0.9993 with three stash
entries.

Sets below their goal
=====================

The fold hash misses the random goals because every row bit takes key bits
of one parity of position. The parities of the even and the odd key bits
split the keys into four groups, each confined to 64 rows of every way, and
the fill ends when the fullest group holds 1,024 bucket entries and the
stash. At the worst seed (323) that group held 1,049 of the 3,738 keys drawn,
the failed one included.

The fold hash loads labels in sequence to 0.8125 and labels at strides of 2
and 256 to 0.8750, because one way has rank 6 or 7 on the key bits that these
labels change (way 2 for the sequence and stride 2, way 1 for stride 256).
That way reaches 64 or 128 rows, and the fill stops at exactly the other
three ways' 3,072 entries plus 256 or 512.

Not checked
===========

Each structured set was filled with one builder seed. The contexts,
stride-256 and shared-labels sets hold exactly 4,096 keys and end by running
out, so they show that every key is placed but not the load beyond. The kick
limit (200) and the stash depth (24) were not varied. The masks of seed 0 at
most seven key bits (218 in all) also meet every rule and were not
load-tested. A search that finds no masks within its steps does not show
that none exist at five or six key bits a row bit.
