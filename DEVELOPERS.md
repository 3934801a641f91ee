# Working on the block

## Build folder

Every stage writes under `build/`, which is not part of the repository. Make
it a link to a folder outside the checkout, so that a new checkout can take
the results of an earlier one and a release run can start from an empty
folder:

    mkdir -p /var/cache/ldl/build
    ln -sfn /var/cache/ldl/build build

Each stage hashes the content of its inputs into a `.inputs` file next to its
results, so a new checkout with the old folder redoes only the stages whose
inputs changed, not those whose dates did. A release run uses a folder of its
own (for example `/var/cache/ldl/rel7/build`), so that nothing of a working
folder leaks into it.

## Threads and memory

Layouts run at `NUM_CORES` threads (8, from `flow/config.mk`) and repeat
exactly at a fixed count, so a figure is compared only with one made at the
same count. `make signoff` runs two sign-offs side by side at `SIGNOFF_JOBS`
(7) threads each, because three of them need more than 47 GB at their peaks.
A sign-off run with `--only` must get its own `--out`, since a run empties
its folder first.

The patched copies of releases 1.1 to 2.0 are made again whenever their
patches or their make include change. Don't run make on a target of a copy
while a sign-off or a mutant draw reads that copy, or the copy is removed
under it.

## Release run

A release is signed off by one run from a clean checkout of its commit, with
an empty build folder and nothing heavy beside it (5 h 10 min for the
five levels in the release run of c455f68):

    git clone REPOSITORY rel/main && cd rel/main
    mkdir -p ../build && ln -sfn ../build build
    make signoff SIGNOFF_FLAGS=--release

It must end with SIGNOFF PASS for every level, every own check passing and
make exiting 0. The hand-off of a release is then built and read back in the
same checkout:

    make handoff RELEASE=2.0
    make check-views check-views-faults RELEASE=2.0

`SIGNOFF_FLAGS=--record` renews a level's row in `runs/signoff.csv` after a
change that moves its figures; the release bars then compare with that row.

## Landing checks

`bash .ci/run` installs what the checks use and runs `make ci`, which is what
every landing must pass. The limit files in `signoff/` are locked: the
sign-off's lock check compares them, and they are never edited here. A miss
that cannot be closed yet stands in `signoff/pending` with its figure.
