Runs
====

``runs.csv`` holds one row for each run that was recorded: the stage it reached, worst
setup slack, total negative slack and worst hold slack in ns at SS (hold at ideal clocks
before the clock tree), global-route overflow, router markers, placed cells and cell area.
A record (``.rst``) tells the cause and fix of each run that decided something.

The commit column names the commit whose files made the run. Runs marked ``uncommitted``
were made on a working tree before the commit that holds their inputs, so their figures
cannot be rebuilt exactly; later runs repeat them from committed files. ``ci`` marks a run
that the continuous-integration target makes at every landing.
