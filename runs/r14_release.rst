r14 Release 1.2 from a clean checkout
=====================================

The release runs were made on commit 90ca127 in a fresh clone with an empty build folder
(``/var/cache/tcf-rel12/repo``), away from the working build. Later commits change only
documents and run records.

Three earlier clones did not finish. A clone of commit 914ed23 was stopped eight minutes in,
when CI on another clean clone of that commit stopped at once on a prerequisite that
``ci.mk`` named before ``eco.mk`` had set it; fcb9478 mends only that line of ``ci.mk``. A
clone of fcb9478 had given ``SIGNOFF PASS`` on ``signoff/tcf_eco2.toml --release`` (30
passed, nothing open, 31 minutes) and had all checks of its full sign-off passed but DRC when
its machine was shut down, which ended every run; its logs were lost with the machine, so its
figures are not used here. A second clone of fcb9478 was stopped a few minutes into its full sign-off,
once the floorplan check, tried on that clone's routed and ECO 2 DEFs, stopped every scan
chain at the first hold delay cell (564 of 16,950 flops found). Commit 90ca127 lets the chain
trace pass delay cells and adds the check on the release's routed layout to ``make
signoff``; nothing that builds the layout changed.

``signoff run signoff/tcf_eco2.toml --release``
-----------------------------------------------

Not yet run on this clone at this commit.

``make signoff``
----------------

Started at 14:19 UTC; running at this commit.

``make handoff`` and ``make check-handoff``
-------------------------------------------

Not yet run at this commit.
