# Working on Sangeang-LDEC

## Build folder

`build/` holds every result and is never committed. We keep it as a link to a
folder outside the checkout, so that a fresh clone and CI start empty. Each
stage of the flow is named by a hash of its inputs' content and settings, so
a stage is redone when an input changes, not when its date does. One
`make signoff` rebuilds every result from committed files.

## Runs

- One change set per run. Read the worst paths, the congestion map and the
  layout picture before deciding the next change, and put every fix that the
  reports justify into that run. Settings are never swept.
- Judge floorplan and placement ideas at placement or global route. Detailed
  routing starts only with no overflow and timing nearly met.
- A database is saved after each stage, and a run restarts from the stage
  that changed.
- Thread counts are pinned (six for the slice, four for the top, the ECO and
  the measurements), because runs repeat exactly only at a fixed count.
- The last violations of a routed database are fixed by an ECO script on
  that database (eco/), never by hand.

## Sign-off

Sign-off is the installed `signoff` command. By hand, one whole run at a
time; a partial run (`--only`) gets its own `--out`, since a run empties its
folder. `make signoff` is the exception: it runs the six configurations side
by side as their layouts are built, each at a pinned count of checks, within
the machine's cores and memory (signoff/signoff.mk).
A level is signed off only on SIGNOFF PASS. Items that stay open are listed in
`signoff/pending` with their reason.

## Records

Every run that decided something gets a short record in `runs/` (cause, fix,
a few report lines, a before-and-after table, and what failed or was not
run), and a row in `runs/README.rst`. Figures in the documents name the run
that made them. The layout picture (`make doc-pictures`) and short excerpts of
the sign-off reports are committed, so that a result can be judged without a
rerun.

## Tools

Everything that names the synthesis, layout, simulation or equivalence tool,
or holds their own commands, lives in `tools/` and is committed on its own.
Flow scripts keep to OpenROAD's commands.
