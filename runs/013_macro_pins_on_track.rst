Run 013: SRAM pins off the M4 tracks
====================================

Cause
-----

Every signal pin of the three SRAM views is an M4 rectangle 24 nm tall whose
centre lies 12 nm above a multiple of 48 nm from the macro's origin::

    fakeram_256x64      139 pins, centre 12 nm mod 48 nm
    fakeram7_64x256     521 pins, centre 12 nm mod 48 nm
    fakeregfile_128x64  210 pins, centre 12 nm mod 48 nm

The platform's M4 tracks lie at 12 nm plus multiples of 48 nm from the die
origin, so a pin is on a track only when its macro's origin is a multiple of
48 nm. The floorplan put the origins on the row grid alone (multiples of
270 nm from the core's 2.7 um), which left 20 of the 22 macros 12, 30 or
36 nm off. Detailed routing then had no track through any of their pins and
stopped on the first it could not reach (run 012).

Fix
---

Macro origins now stand on rows and on the M4 pitch together: every 8 rows
(2.16 um, the least common multiple of 270 and 48 nm) from 4.32 um, the
first row that meets both. The SRAM pitches in each column round up to that
step, so a bank column grows from 168.4 to 171.6 um, and the line buffers at
the south edge of the core rise by 1.62 um, inside their 2 um halos.

The floorplan check gained a rule: a track of the pin's layer must pass
through the centre of every signal pin of every macro. On the floorplan of
run 012 it failed, as it should::

    FAIL  macro u_spill.u_wcb_even.u_macro: 521 pins off their layer's tracks (rd_out[0], rd_out[1], rd_out[2] ...)
    pass  macro u_spill.u_wcb_odd.u_macro: 0 pins off their layer's tracks
    20 failures

On the new floorplan it passed with ``0 failures``. Power-grid generation
now warns 22 times (PDN-0110) that no M5 to M6 via fits where the top edge
of a bank column's M5 straps meets an M6 strap only 50 nm wide; the straps
are joined at their other crossings. Detailed routing has not yet been run
on the new floorplan, so the fix is not yet proven there.
