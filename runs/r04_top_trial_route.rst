.. ---------------------------------------------------------------------------
.. r04_top_trial_route.rst    First top placement and trial route
.. ---------------------------------------------------------------------------

====================================
Run 5: top placement and trial route
====================================

The top was placed on the plan's floorplan with the real tile views of run
3: a 410.8 x 233.6 um die, four columns of two R0 tiles, both rows fed from
the north band. Placed setup at SS met by 72 ps (ideal clocks). A trial
global route then overflowed::

    overflow 10,236, 11% of the die over capacity, all horizontal
    worst 347% at (279, 115) um, the north edge of tile 7

Each tile has 703 inputs at TAPS 16. Over a 57.51 um tile M7 has 898 tracks,
about 560 after the third kept for the chip and the supply straps, so the
south row's inputs detoured through the column channels and turned in the
row channel, which they flooded.

The fix changes the floorplan (finding F-1 of the review): the south row is
mirrored about the x axis so that its inputs face the south band, and a
south copy of the feeder's last registers and of the broadcast feeds it.
Only the selected word, the pending set and the strobes, about 330 wires,
cross the array. The die was also set to the 2:1 aspect of the
specification.
