Kosciusko-GEO specification
===========================

Kosciusko-GEO turns each optical event of one lightning-imager camera into a
latitude and longitude on the cloud-top surface. An event enters on a
valid/ready link, is corrected for lens distortion, rotated into Earth-fixed
coordinates with the attitude at the event's time, intersected with the WGS84
ellipsoid raised by the local cloud-top height, and leaves as a 96-bit result
record. The processor carries four copies of the block, one per camera.

The block is one flat level, ``kgeo``, closed on sky130hd at 80 MHz. Ports,
registers and the handshake rules are in the Kosciusko-GEO interface
description. This page fixes the arithmetic, the units, the timing
inside the block, the resets and the physical plan. Every number that the
reference model and the testbench need is given here once.

Notation
--------

All words are two's complement unless marked unsigned.

========================  ==================================================
``asr(x, n)``             arithmetic shift right of an exact integer, rounding
                          towards minus infinity (``floor(x / 2**n)``)
``sat24(x)``              ``x`` clamped to ``[-2**23, 2**23 - 1]``
``sat32(x)``              ``x`` clamped to ``[-2**31, 2**31 - 1]``
Qm.f                      a signed word with ``f`` fraction bits
========================  ==================================================

Products and sums are exact (as wide as they need to be) unless a ``sat`` or
``asr`` is written. Two expressions that are equal as exact integers are the
same computation, so the hardware may reorder exact sums freely.

Units
-----

=============================  ================================================
quantity                       unit
=============================  ================================================
Earth-fixed position           24-bit integer, 8 m per LSB (+-67,108 km)
range along the ray            24-bit integer, 8 m per LSB
direction, focal plane         Q1.22 (24 bits)
attitude on the link           Q1.30 (32 bits)
attitude in the data path      Q1.22 (24 bits)
angle (latitude, longitude)    24 bits, pi / 2**23 rad per LSB (180 deg = 2**23)
time tag                       32-bit unsigned, 1/1024 ms per LSB
cloud-top height               16-bit unsigned, 8 m per LSB
=============================  ================================================

The geostationary radius (42,164 km, 5,270,521 LSB) fits with headroom at
every sub-satellite longitude, so the satellite position never saturates.
The solver's intermediate ``Cn24`` saturates for a satellite beyond about
47,900 km from the Earth's centre, which bounds the positions the block
accepts.

Fixed constants
~~~~~~~~~~~~~~~

===========  ===========  ======================================================
name         value        meaning
===========  ===========  ======================================================
``ONE``      4194304      1.0 in Q1.22
``A0``       797267       WGS84 equatorial radius, 6,378,137 m
``KZ0``      4208414      a / b of WGS84 in Q1.22
``KZ1``      297922       -d(kz)/dh per 8 m, in units of 2**-46
``KC``       6907013      CORDIC gain of 22 rotations in Q1.22 (1.64676026)
===========  ===========  ======================================================

Event and result formats
------------------------

The event word is ``{time_tag[31:0], row[9:0], column[9:0], amplitude[11:0]}``,
most significant first. The result record is
``{time_tag[31:0], latitude[23:0], longitude[23:0], amplitude[11:0], status[3:0]}``.

========  ================  ==================================================
bit       name              set when
========  ================  ==================================================
3         ``off_earth``     the ray misses the raised ellipsoid; latitude and
                            longitude are then 0
2         ``limb``          the ray meets the surface within grazing range
                            (``0 <= D < 2**36``, see the solver lane), and
                            ``off_earth`` is clear
1         ``att_none``      no attitude sample is held; the identity is used
0         ``att_fallback``  the bracketing pair was not usable; the newest
                            sample is used without interpolation
========  ================  ==================================================

``att_none`` always comes with ``att_fallback``.

Data flow and timing
--------------------

Every unit but the solver lanes takes a new event every 10 cycles, so the
number of lanes alone sets the throughput. The front end has a fixed
latency, counted from the cycle in which the dispatcher issues an event from
the event buffer (cycle 0).

========================  ===========================  =========================
stage                     output valid at cycle        module
========================  ===========================  =========================
event buffer              head, one cycle after        ``kgeo_event_buffer``
                          acceptance
issue                     0                            ``kgeo_dispatch``
attitude lookup           12                           ``kgeo_attitude_store``
line of sight and height  14                           ``kgeo_line_of_sight``
rotation                  26                           ``kgeo_rotation``
lane start                28 when a lane is free       ``kgeo_dispatch``
lane result               start + ``LANE_LATENCY``     ``kgeo_solver_lane``
CORDIC pair               + ``CORDIC_LATENCY``         ``kgeo_cordic_pair``
result buffer             + 2 (``res_valid``)          ``kgeo_result_buffer``
========================  ===========================  =========================

``LANE_LATENCY`` is 44 cycles, of the 48 that the budget allows, and
``CORDIC_LATENCY`` is 23 cycles, of 26 (in the folded pair of section Speed
grade in the released outline, 23, or 24 when the input waits). An event
alone therefore takes 1 + 28 + 44 + 23 + 2 = 98 cycles from acceptance on
the event link to ``res_valid``, and the budget bounds every event without
back-pressure to 1 + 28 + 48 + 26 + 2 = 105 cycles, within the 110-cycle
bound. A lane takes a new event 40 or 43 cycles after its previous start,
or at any time once it is idle (section Solver lane program), so a ray that
reaches a lane in its cycle 41 or 42 waits up to 2 cycles. The measured
figures are in the README with the run that made them.

Flow control
~~~~~~~~~~~~

The dispatcher issues an event only when all of these hold: the head of the
event buffer is valid, at least 10 cycles have passed since the previous
issue, fewer than two events are in the front end or waiting for a lane, and
fewer than eight events are in flight between issue and the result link. The
last rule reserves a slot in the eight-entry result buffer for every event in
flight, so no pipeline ever stalls. Back-pressure on ``res_ready`` fills the
result buffer, then stops issue, then fills the event buffer, and only then
drops ``ev_ready``.

Latency is counted from the clock edge at which an event is accepted
(``ev_valid`` and ``ev_ready`` high) to the first edge at which its result is
presented (``res_valid`` high). Any ready that holds the event, inside the
block or on the result link, counts as back-pressure. An event offered no
faster than the block's rate, with ``res_ready`` high, meets none and stays
within 110 cycles. An event that queues behind others in the event buffer
waits up to 40 / ``LANES`` cycles for each event ahead of it, so a full buffer
adds up to 160 cycles with two lanes. The burst run of the testbench checks
that bound as ``latency <= 105 + 20 * (events ahead)``, where the events
ahead are those accepted earlier whose lane has not started when the event is
accepted.

Lane starts
~~~~~~~~~~~

Successive lane starts come at least 8 cycles apart, and the lane results,
which follow their starts by ``LANE_LATENCY``, reach the CORDIC pair at
least 8 cycles apart too. Counted from a lane's last start, the lane is busy
in cycles 1 to 39, 41 and 42 and ready in cycle 40 and from cycle 43 on.
Rays are ready at issue + 28 at the earliest, at least 10 cycles apart, and
start in issue order on the lowest ready lane. With ``s(k)`` the start of
event ``k`` and ``r(k)`` the cycle in which its ray is ready:

* If event ``k - 1`` waited 2 cycles or less, ``s(k) >= r(k) >= r(k - 1) +
  10 >= s(k - 1) + 8``.
* If it waited 3 cycles or more, both lanes were busy for 3 cycles in a row,
  which only cycles 1 to 39 after a start give. Event ``k - 1`` then took
  its lane at that lane's cycle 40, ``s(k - 1) = p + 40`` for the lane's
  previous start ``p``. The other lane was busy too, so its last start ``q``
  came after ``p``, and ``q >= p + 8`` by the same rule for the earlier
  starts. That lane is busy until ``q + 40`` and the first until
  ``s(k - 1) + 40``, so ``s(k) >= p + 48 = s(k - 1) + 8``.

Back-pressure only delays issue, which keeps both rules, and a reset clears
every event in flight. The spacing of 8 occurs: events accepted at cycles 0,
11, 41 and 51 start lanes at 29, 40, 72 and 80, and the third waits 2
cycles. ``make lane-start-proof`` proves the bound by induction on the
dispatcher's RTL with both lanes, with any issue pattern and any pop of the
result link, and reaches the spacing of 8.

Attitude store
--------------

Samples
~~~~~~~

A sample is five words on the attitude link: its time tag, then q0 to q3 of
the body-to-Earth-fixed quaternion in Q1.30, with ``att_last`` on the fifth.
A sample ends at ``att_last``. One with other than five words is dropped and
counted. Either sign of a quaternion is accepted.

Each sample is composed with the camera alignment quaternion ``a``
(registers ``ALIGN_Q0`` to ``ALIGN_Q3``, Q1.30) on write, ``c = q * a``
(Hamilton product), with exact 64-bit products:

::

   c0 = sat32(asr(q0*a0 - q1*a1 - q2*a2 - q3*a3, 30))
   c1 = sat32(asr(q0*a1 + q1*a0 + q2*a3 - q3*a2, 30))
   c2 = sat32(asr(q0*a2 - q1*a3 + q2*a0 + q3*a1, 30))
   c3 = sat32(asr(q0*a3 + q1*a2 - q2*a1 + q3*a0, 30))

The composed quaternion turns camera-frame vectors into Earth-fixed ones.

Storage
~~~~~~~

Slot ``k`` is ``tag[17:10]``. Even slots live in ``u_att_even`` and odd slots
in ``u_att_odd``, word ``c_i`` of slot ``k`` at address ``{k[7:1], i[1:0]}``.
The store keeps the newest sample's period ``N`` (``tag[31:10]``, 22 bits), a
flag that some sample is held, and a valid bit for each slot.

A sample with period ``P`` is taken as follows. Differences of periods are
taken modulo ``2**22`` as signed 22-bit numbers.

1. A tag with ``tag[9:0] != 0`` is off the grid: drop and count it.
2. With no sample held, accept it.
3. Otherwise, with ``delta = P - N``: accept it if ``delta >= 1``. Else it is
   not newer than the newest: drop and count it. A dropped sample with
   ``delta <= -256`` counts towards a restart. When three such samples come
   in a row, each tag exactly 1024 after the previous one's, the third is
   accepted as a restart and all valid bits are cleared first. A counted
   sample that does not follow the previous counted one by exactly 1024
   starts a new run of one. An accepted sample, an off-grid one and one
   dropped with ``-256 < delta <= 0`` end the run, so a replay of recent
   samples never throws the history away. A sample of the wrong length leaves
   the run as it is.
4. Before the first word is written, clear the valid bits of every slot from
   ``N + 1`` to ``P`` (the target slot included), or of all slots if
   ``delta >= 256`` or on a restart.
5. Write ``c0`` to ``c3``. Then set the valid bit of slot ``P mod 256`` and
   set ``N = P``.

The count of dropped samples (``ATT_DROPPED``) saturates at 65,535. A core
reset clears the valid bits, the held flag and the count, and leaves the
memories as they are.

A sample's effect is complete at most 512 cycles after its last word is
accepted, while events arrive at the block's rate. ``att_ready`` is low while
the previous sample is being composed and written, which takes at most that
long.

Lookup
~~~~~~

For an event with tag ``T``, let ``E = T[31:10]``, ``k = E mod 256``,
``w = T[9:0]`` and ``d = N - E`` (signed 22-bit). The pair is usable when a
sample is held, ``1 <= d <= 254``, and slots ``k`` and ``k + 1`` are both
valid. Slot ``k + 1`` is taken modulo 256, so slot 255 pairs with slot 0.
The check and the eight reads of the pair are one indivisible operation: no
sample write or valid-bit change falls between them.

* No sample held: the quaternion is ``(ONE, 0, 0, 0)`` and ``att_none`` and
  ``att_fallback`` are set.
* Pair not usable: the newest sample (slot ``N mod 256``) is used with
  ``w = 0`` and ``att_fallback`` is set. For a late event (``d <= 0``) the
  newest sample is also the nearest. For an event in a gap or outside the
  window it is the nearest sample that is known to be current. A sample whose
  slot is the newest one (after a gap that is a multiple of 256 periods, or
  a restart onto the same slot) overwrites the newest sample word by word
  while ``N`` still names it. The store therefore copies the newest sample
  into registers before the first word is written and serves the fallback
  from that copy until ``N`` moves, so a half-written sample is never
  used.
* Pair usable: interpolate as below.

With ``ck`` and ``cn`` the stored words of slots ``k`` and ``k + 1``:

::

   qk_i  = asr(ck_i, 8)                                   (Q1.22)
   qn_i  = asr(cn_i, 8)
   dot   = sum over i of asr(ck_i, 16) * asr(cn_i, 16)
   qn_i  = sat24(-qn_i)   for every i, if dot < 0
   q_i   = sat24(qk_i + asr((qn_i - qk_i) * w, 10))

The sign rule keeps the pair on one side, since ``q`` and ``-q`` are the same
attitude and a source may flip between them. In the fallback case ``q_i =
qk_i`` of the newest slot.

Interface assumption on the event link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Interpolation needs sample ``k + 1`` before the event. No attitude source can
deliver that sample before an event of the same millisecond is detected, so
the requirement falls on the event source: an event with period ``E`` is
presented only after the last word of the sample with period ``E + 1`` has
been accepted, plus 512 cycles. With ``L`` the attitude source's delivery
delay (from a sample's time to its last word on the link), the event source
holds each event for at least ``1 ms + L + 6.4 us`` after its time tag. With
``L = 50 us`` that is 1.057 ms. An event that breaks the rule is still solved,
with ``att_fallback`` set.

Line of sight
-------------

Registers (see the interface description): ``CENTER_COL`` and ``CENTER_ROW``
(unsigned Q10.6 pixels), ``PIXEL_SCALE`` (unsigned, 2**-34 per pixel, the
tangent of one pixel's angle), ``DISTORTION`` (Q1.22) and ``HEIGHT_SCALE``
(unsigned, 8 m units per height-map step).

::

   dc  = {column, 6'b0} - CENTER_COL                      (17-bit signed)
   dr  = {row, 6'b0}    - CENTER_ROW
   u   = sat24(asr(dc * PIXEL_SCALE, 18))                 (Q1.22)
   v   = sat24(asr(dr * PIXEL_SCALE, 18))
   r2  = sat24(asr(u*u + v*v, 22))
   f   = sat24(ONE + asr(DISTORTION * r2, 22))
   ud  = sat24(asr(u * f, 22))
   vd  = sat24(asr(v * f, 22))

The residual grid has 32 x 32 knots ``{dy[15:0], dx[15:0]}`` in Q1.22 units.
With ``i = row[9:5]``, ``j = column[9:5]``, ``fr = row[4:0]``,
``fc = column[4:0]``, ``i1 = min(i + 1, 31)`` and ``j1 = min(j + 1, 31)``,
each of ``dx`` and ``dy`` is interpolated from knots ``K00 = (i, j)``,
``K01 = (i, j1)``, ``K10 = (i1, j)`` and ``K11 = (i1, j1)``:

::

   a   = K00 + asr((K01 - K00) * fc, 5)
   b   = K10 + asr((K11 - K10) * fc, 5)
   res = a + asr((b - a) * fr, 5)

Knot ``(i, j)`` is in bank ``{i[0], j[0]}`` (``u_knot_ee``, ``u_knot_eo``,
``u_knot_oe``, ``u_knot_oo`` for 00, 01, 10, 11) at address
``{i[4:1], j[4:1]}``, so the four neighbours are read together, one from each
bank. At the last row or column the clamped neighbour is the same knot, read
from the same bank.

The line of sight in the camera frame is ``(x, y, ONE)`` with
``x = sat24(ud + res_x)`` and ``y = sat24(vd + res_y)``.

The height map has 64 x 32 cells of 8 bits. Cell ``{row[9:4], column[9:5]}``
is in ``u_height_lo`` when ``row[9]`` is 0 and in ``u_height_hi`` when it is
1, at address ``{row[8:4], column[9:5]}``. The height is
``h = cell * HEIGHT_SCALE`` (16 bits, 8 m per LSB).

Rotation
--------

From ``q = (q0, q1, q2, q3)`` with products ``pab = qa * qb``:

::

   R00 = sat24(ONE - asr(p22 + p33, 21))   R01 = sat24(asr(p12 - p03, 21))        R02 = sat24(asr(p13 + p02, 21))
   R10 = sat24(asr(p12 + p03, 21))         R11 = sat24(ONE - asr(p11 + p33, 21))  R12 = sat24(asr(p23 - p01, 21))
   R20 = sat24(asr(p13 - p02, 21))         R21 = sat24(asr(p23 + p01, 21))        R22 = sat24(ONE - asr(p11 + p22, 21))

   dx = sat24(asr(R00*x + R01*y, 22) + R02)
   dy = sat24(asr(R10*x + R11*y, 22) + R12)
   dz = sat24(asr(R20*x + R21*y, 22) + R22)

The camera's third component is ``ONE``, so the third column enters
unscaled. The matrix needs nine products and is formed while the line of
sight is computed; the matrix-vector product needs six more.

Solver lane
-----------

A lane intersects the ray ``S + t d`` with the WGS84 ellipsoid raised by the
cloud-top height, semi-axes ``A = a + h`` and about ``b + h``. Scaling ``z``
by ``kz = (a + h) / (b + h)`` turns it into a sphere of radius ``A``, and the
range is the smaller root of ``a2 t^2 + 2 B t + C = 0``. The lane has no
divider. The square root of the discriminant comes from three Newton
iterations (in Goldschmidt's form, which needs no reciprocal) seeded from a
16-entry table, and ``1 / a2`` from two Newton iterations seeded with
``2 - a2``.

Inputs: ``d = (dx, dy, dz)`` from the rotation, ``h``, and the satellite
position ``S = (SAT_X, SAT_Y, SAT_Z)``. All products are of two 24-bit words
and are accumulated in 48 bits.

::

   kz   = sat24(KZ0 - asr(h * KZ1, 24))
   dzs  = sat24(asr(dz * kz, 22))
   Szs  = sat24(asr(SAT_Z * kz, 22))
   A    = A0 + h
   a2   = sat24(asr(dx*dx + dy*dy + dzs*dzs, 22))
   e    = a2 - ONE                                            (24-bit word)
   B    = sat24(asr(SAT_X*dx + SAT_Y*dy + Szs*dzs, 22))
   Cn   = A*A - SAT_X*SAT_X - SAT_Y*SAT_Y - Szs*Szs           (48 bits)
   Cn24 = sat24(asr(Cn, 22))
   D    = B*B + Cn + e*Cn24                                   (48 bits)

Every sum that the lane accumulates (``a2``, ``B``, ``Cn``, ``D`` and ``t``
before their shifts) is a 48-bit two's complement word, the width of the
accumulator, and wraps modulo ``2**48``. Satellite positions within 47,900 km
of the Earth's centre never reach the wrap in ``Cn`` and ``D``, and only a
direction longer than about 2.8, which no unit quaternion and no line of sight
on the detector gives, reaches it in ``a2``, ``B`` and ``t``.

``D < 0`` or ``B >= 0`` sets ``off_earth``. ``B >= 0`` means that the ray
points away from the Earth, which a wrong attitude or alignment sign gives,
and its only intersection lies behind the satellite. Otherwise
``0 <= D < 2**36`` sets ``limb``. For ``D <= 0`` the square root ``sqrtD``
is 0. For ``D > 0``, choose the even ``n`` (from
-26 to 20) for which ``M = floor(D * 2**n)`` lies in ``[2**20, 2**22)``, so
that ``M`` is a Q0.22 fraction in ``[0.25, 1)``. Then:

::

   y0   = SEED[M[21:18]]                                      (Q2.21)
   x    = sat24(asr(M * y0, 21))                              (Q1.22)
   g    = y0                                                  (y0 / 2 as Q1.22)
   repeat three times:
      r = sat24(asr(2**43 - x*g, 22))
      x = sat24(x + asr(x * r, 22))
      g = sat24(g + asr(g * r, 22))
   k     = 11 + n / 2
   sqrtD = sat24(asr(x, k))   if k >= 0,   sat24(x * 2**-k)   if k < 0

The last update of ``g`` is not needed and may be left out.

========  =======  =======  =======  =======  =======  =======
index     4        5        6        7        8        9
========  =======  =======  =======  =======  =======  =======
SEED      3954428  3576914  3290283  3063087  2877269  2721624
========  =======  =======  =======  =======  =======  =======

========  =======  =======  =======  =======  =======  =======
index     10       11       12       13       14       15
========  =======  =======  =======  =======  =======  =======
SEED      2588781  2473666  2372657  2283090  2202956  2130709
========  =======  =======  =======  =======  =======  =======

``SEED[i] = round(2**21 / sqrt((i + 0.5) / 16))``. Indices 0 to 3 never occur.

The reciprocal of ``a2``, the range and the surface point follow:

::

   r0  = 2*ONE - a2                                           (24-bit word)
   w0  = sat24(asr(2**45 - a2*r0, 22))
   r1  = sat24(asr(r0 * w0, 22))
   w1  = sat24(asr(2**45 - a2*r1, 22))
   r   = sat24(asr(r1 * w1, 22))
   t   = sat24(asr(-(B*r) - sqrtD*r, 22))
   Px  = sat24(SAT_X + asr(t * dx, 22))
   Py  = sat24(SAT_Y + asr(t * dy, 22))
   Pz  = sat24(SAT_Z + asr(t * dz, 22))
   kz2 = sat24(asr(kz * kz, 22))
   g2  = sat24(asr(kz2 * KC, 22))
   Zl  = sat24(asr(Pz * g2, 22))

``r0`` wraps to ``-2**23`` for ``a2 = 0``, which only a zero direction gives.
The lane hands ``Px``, ``Py``, ``Zl``, ``off_earth`` and ``limb`` to the
CORDIC pair. ``Zl`` carries the CORDIC gain and the ellipsoid's ``kz**2``, so
the second CORDIC gives geodetic latitude directly.

Program
~~~~~~~

The lane runs the sequence above on one two-stage 24 x 24 multiply-accumulate
with a 48-bit accumulator. A result is written back at the end of the second
stage, so an operation that needs it issues two cycles later, while
independent products can issue every cycle. The lane's cycle-by-cycle
program, its register use and the overlap of neighbouring events are in the
section "Solver lane program" below, kept with the RTL that runs it.

CORDIC pair
-----------

Both CORDICs work in vectoring mode on a 28-bit ``x``, which is never
negative and is held unsigned, a 28-bit signed ``y`` and a 24-bit angle ``z``
that wraps modulo ``2**24``. Rotation ``i`` (0 to 21) is:

::

   if y >= 0:  x, y, z = x + asr(y, i), y - asr(x, i), z + ATAN[i]
   else:       x, y, z = x - asr(y, i), y + asr(x, i), z - ATAN[i]

``ATAN[i] = round(atan(2**-i) * 2**23 / pi)``:
2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215,
2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1.

The first CORDIC starts from ``x = 4*Px``, ``y = 4*Py``, ``z = 0`` when
``Px >= 0``, and from ``x = -4*Px``, ``y = -4*Py``, ``z = -2**23`` otherwise.
Its final ``z`` is the longitude. The second starts from the first's final
``x``, ``y = 4*Zl`` and ``z = 0``, and its final ``z`` is the geodetic
latitude. Two rotations are done in each pipeline stage with fixed shifts.

When ``off_earth`` is set, the result carries latitude and longitude 0.

Error budget
------------

The fixed-point chain is held against double-precision geometry (the same
raised ellipsoid, exact trigonometry) by the testbench's geometry run, which
solves each of its events both ways and prints the largest difference on the
ground in metres. The dominant terms are the 2**-22 direction quantum, which
gives 8.6 m at a range of 36,000 km, the 8 m position quantum, and the
truncation of ``B`` to whole units. The range amplifies the last by
``|B| / sqrtD - 1``, which is 5.6 at the sub-satellite point and grows
towards the limb (about 8 at 36 deg latitude, 16 at 60 deg), so this term
grows from a few tens of metres near the sub-satellite point to a few
hundred metres beyond 70 deg. The CORDIC pair adds up to 13 LSB of
latitude (about 30 m) near 80 deg and about 7 LSB elsewhere, from the floor
of the first CORDIC's ``x`` at a small horizontal radius and from the rounded
angle table.
Near the sub-satellite point the largest term is the attitude's rounding
down to Q1.22 before the rotation, which gives about 60 m. The geometry run
draws its rays within 6 deg of nadir, which reach about 38 deg of Earth
central angle from the sub-satellite point, and holds those rays to 150 m
of the double-precision result. Other rays in that region can lie further
away, for some attitudes and satellite longitudes. A random sweep of the
specified arithmetic (record Geometry 01) found up to 141 m within 3.5 deg
of nadir, 152 m from 3.5 to 4 deg, 193 m from 5 to 5.5 deg and 215 m from
5.5 to 6 deg. These are the largest errors that the sweep found, not
bounds. Further towards the limb, near 81 deg, the amplification above lets
results that equal the specified arithmetic bit for bit lie further from
the double-precision point, and no run of the project measures them. The
measured figure is recorded in the README with the run that made it.

Resets
------

Each clock domain has its own reset pin, active low, asserted asynchronously
and released through a two-flop synchronizer.

=================  ============================================================
reset              effect
=================  ============================================================
``rst_core_n``     clears the event buffer, every event in flight, the result
                   buffer, the attitude store's valid bits, newest period and
                   dropped count, the configuration registers, ``ATT_SLOT``
                   and ``EVENT_COUNT`` (to their reset values) and the core
                   side of the register port. The tables and the memories
                   keep their contents. ``ev_ready``, ``att_ready`` and
                   ``res_valid`` are low while it is asserted and until the
                   synchronizer releases.
``rst_reg_n``      clears the ``clk_reg`` side of the register port and the
                   core side of the handshake, and ``reg_ack`` at once.
                   Events, samples, configuration, ``ATT_SLOT`` and
                   ``EVENT_COUNT`` go on undisturbed.
=================  ============================================================

The register-port handshake spans both domains, so its state on each side is
cleared while either reset is asserted. ``reg_ack`` is a ``clk_reg`` output,
and a core reset alone does not reset the register master, so ``reg_ack``
changes only on ``clk_reg`` edges then: the edge-aligned handshake reset
clears the state behind it after the first ``clk_reg`` edge. An access that
the core answered before the reset can still raise ``reg_ack`` at that first
edge, with its read data. ``reg_ack`` falls on the second edge after
``rst_core_n`` falls (the third when the fall comes within a flop's setup
time of the first) and stays low until the reset has ended. Only ``rst_reg_n``, which resets the master too, clears
``reg_ack`` at once (section reg_ack clear). An access in progress is then dropped
or completed whole, never written in part: memory inputs come from flops
without asynchronous reset, and the logic that drives them is reset
synchronously, after the synchronizer, so chip select is removed on a clock
edge before any source of address or data changes. The crossing's address and
data registers have no reset and hold still until ``clk_core`` has seen the
reset.

Each reset must be held low for at least 160 ns (four ``clk_reg`` periods)
with both clocks running. That covers the two-flop synchronizers of both
domains and the release of the other side's handshake. A request held on
``reg_req`` across a reset is taken as a new request once both resets have
ended. The first transfer on each link is accepted in the first cycle after
the block's synchronizer has released, which is the third ``clk_core`` edge
after ``rst_core_n`` rises.

In scan mode (``scan_mode`` high) every internal reset comes straight from its
pin, so the testers control it.

Clocks and test
---------------

``clk_core`` (80 MHz) drives everything but the ``clk_reg`` side of the
register port (25 MHz, asynchronous). Clock gating is by unit and by pipeline
stage through ``kgeo_clock_gate`` (``sky130_fd_sc_hd__sdlclkp``), whose test
enable is ``scan_en``. Release 1.1 adds one gate on each memory's clock,
whose test input is tied low (Memory clock gates), and release 1.2 widens
its enable (Memory deselect). Every register is a scan
register after layout: eight chains, chain 0 on ``clk_reg`` and chains 1 to
7 shared evenly on ``clk_core``. No chain ends on a synchronizer's first stage. In the RTL the
scan outputs are tied low and the chains are stitched by the layout scripts.
The ``shift`` mode runs both clocks at 20 MHz with ``scan_en`` and
``scan_mode`` high.

Floorplan
---------

The eight memories take 1.74 mm2 and the logic about 0.60 mm2 of cells and
taps once routed, so the core left by the memories must be about 1.32 mm2 for
45% utilization. With the memories the core comes to about 3.06 mm2, which a
2:1 rectangle gives as 2,474.8 x 1,237.6 um. A margin of about 10 um on every
side makes the die 2,495.04 x 1,259.36 um, or 3,142,154 um2. The outline was
set at RTL freeze from the routed area.

The 45% target (43 to 47%) is the routed design's. Clock trees, repair and
hold buffers are added after placement, about 48,000 um2 in the layout at RTL
freeze (548,560 um2 of cells placed, 596,701 um2 routed, out of the 1,324,339
um2 that the memories leave). That is 3.6 points of utilization, so the
placed design is held to 39.4 to 43.4%. A placed design above that band would
route above 47%, and one below it would route under 43%.

Only one split of the memories fits the width. Each row holds one attitude
memory, two knot banks and one height memory, 2,098 um of macros, and the two
rows face each other across a central street that holds most of the logic.

::

    north edge:  att_*  |  ev_*  |  res_*                  (199 pins)
   +---------------------------------------------------------------+
   |  north band (82 um): link registers, event and result buffers  |
   |     +----------+   +---------+   +---------+   +---------+     |
   | reg |att_even  |   |knot_ee  |   |knot_eo  |   |height_lo|     |
   | port|R0        |   |R0       |   |R0       |   |R0       |     |
   | and +----------+   +---------+   +---------+   +---------+     |
   | cfg    attitude     line of sight, rotation    lanes, CORDIC   |
   |     +----------+   +---------+   +---------+   +---------+     |
   |     |att_odd   |   |knot_oe  |   |knot_oo  |   |height_hi|     |
   |     |MX        |   |MX       |   |MX       |   |MX       |     |
   |     +----------+   +---------+   +---------+   +---------+     |
   +---------------------------------------------------------------+
    west edge: clk_*, rst_*, reg_*, scan_*                 (101 pins)

Port 0 of every memory has its data pins on the macro's south edge and its
control pins on the west edge. The upper row is therefore placed R0 and the
lower row MX, so the data pins face the street and the control pins face the
channel to the west. The floorplan script reads the pin sides from the LEF
views and chooses the orientation itself.

=====================  ===========  ==========================================================================
region                 size         contents
=====================  ===========  ==========================================================================
west strip             80 um        register port, configuration unit, west pins
channels               74 um        each memory's control pins, north-south traffic (25% cap during placement)
north band             82 um        link registers, event and result buffers
street                 244-341 um   line of sight, rotation, lanes, CORDIC pair
south gap              15-20 um     taps and fill only (30% cap during placement)
=====================  ===========  ==========================================================================

Each row sits flush with its outer band, so the shorter memories widen the
street in front of them (244 um at the height memories, 308 um at the attitude
memories, 341 um at the knot banks). Every memory's top edge lies 0.8 um above
a multiple of 6.9 um, where its pins line up with the router's tracks. Halos of
8 x 6 um surround the memories, soft blockages 30 um deep keep the placer out
of the channel mouths, and no row between a memory and an edge or another
memory is narrower than 14 um, so every row gets taps.

The north-edge pins follow the data-handling spine's bit order, which the
block writes down as its pin order (``constraints/kgeo_pin_order.txt``):
``att_*`` at the west end, ``ev_*`` in the middle and ``res_*`` at the east
end, every bus most significant bit first, on met2 at a 10.12 um pitch. The
west-edge pins are on met3.

Power grid
----------

The grid uses met1 followpins, met4 straps of 1.6 um at a 27.2 um pitch running
north-south, and met5 straps of 3.2 um at a 54.4 um pitch running east-west
over the whole core, memories included. The met5 straps reach both die edges
and are the block's supply pins, and the memories' met4 supply rings join the
met5 straps that cross them.

The drop budget is 3% of 1.8 V (54 mV) per rail, shared with the processor's
own grid. Eight memories at 6 mW and about 40 mW of logic draw about 88 mW,
49 mA per rail. With 22 met5 straps on VDD (23 on VSS), each carries up to
2.2 mA. A strap fed at both ends with an even load drops ``I * R / 8`` at its
middle. With
0.0285 ohm per square over 2,495 um at 3.2 um width, ``R`` is 22.2 ohm, so the
drop is 6.1 mV. met4 fed every 54.4 um stays under 0.1 mV even at three times
the average density, and met1 under 0.01 mV. The block so takes about 6 mV of
the 54 mV, which leaves room for a logic estimate three times too low and
gives most of the budget to the processor. The 27.2 um met4 pitch puts a strap
of each net in every 74 um channel. The sign-off drop analysis of the routed
design, fed at the straps' west and east ends, gives 5.4 mV (0.30%) on the
workload's 81.6 mW, and 5.4 mV on the ECO's 82.8 mW.

Clock structure
---------------

``clk_core`` enters on the west edge at mid-street and reaches the eight
memories' port-0 clock pins and about 8,000 registers, most of them behind
about 180 clock gates (``kgeo_clock_gate``), one for each unit and pipeline
stage. In release 1.1 each memory's pin is behind a gate of its own, which
takes the place of the leaf buffer that drove it. ``clk_reg`` serves the register port's 86 registers in the west strip.
Port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the trees are built.

Kit update
----------

The kit release that follows the frozen design withdraws a set of cells and
raises the unit capacitance of met1 to met4 by 15%. The ECO is built against
copies of the installed kit views that carry both changes. At build time
``eco/kit_update.py`` writes them to ``build/eco/kit`` (``make eco-kit``), and
nothing of the kit is committed. The script only removes cells and raises
values, so the kit's decks still apply to the result. It stops when a view is
missing, when a cell pattern matches nothing, when a capacitance entry that it
expects is absent, or when a copy would still name a withdrawn cell.

Withdrawn cells
~~~~~~~~~~~~~~~

The list is read from the typical Liberty by pattern, not typed in. Every
drive of the three-input XOR and XNOR and of the four-input multiplexer goes.
Of the inverting AOI and OAI cells (names ending in ``oi_1`` or ``ai_1``), the
ones whose function has four or more inputs go, with the inputs counted from
the Liberty's input pins. The kit gives 28 cells, each with the prefix
``sky130_fd_sc_hd__``:

============  =======================================================  ======
family        cells                                                    inputs
============  =======================================================  ======
XOR3, XNOR3   ``xor3_1``, ``xor3_2``, ``xor3_4``, ``xnor3_1``,         3
              ``xnor3_2``, ``xnor3_4``
MUX4          ``mux4_1``, ``mux4_2``, ``mux4_4``                       6
AOI, drive 1  ``a211oi_1``, ``a22oi_1``, ``a2bb2oi_1``, ``a31oi_1``    4
AOI, drive 1  ``a2111oi_1``, ``a221oi_1``, ``a311oi_1``, ``a32oi_1``,  5
              ``a41oi_1``
AOI, drive 1  ``a222oi_1``                                             6
OAI, drive 1  ``o211ai_1``, ``o22ai_1``, ``o2bb2ai_1``, ``o31ai_1``    4
OAI, drive 1  ``o2111ai_1``, ``o221ai_1``, ``o311ai_1``, ``o32ai_1``,  5
              ``o41ai_1``
============  =======================================================  ======

The three-input AOI and OAI cells (``a21oi_1``, ``a21boi_1``, ``o21ai_1``,
``o21bai_1``) stay, as do drives 2 and 4 of every AOI and OAI cell. The
removed cells leave the three Liberty corners and the cell LEF, and the script
writes the list to ``withdrawn.txt``.

Two drive-0 variants of withdrawn cells, ``a2111oi_0`` and ``o311ai_0``, stay
in the kit, because the release names drive 1 only and the script removes
nothing else. The ECO still keeps them out of use (``dont_use.txt``) because
each is weaker than the drive-1 cell that it would replace. In the typical
Liberty the output of ``a2111oi_0`` is limited to 0.0211 pF against 0.0311 pF
for ``a2111oi_1``, and that of ``o311ai_0`` to 0.0293 pF against 0.0458 pF for
``o311ai_1``. The script stops if a drive-0 cell is not the weaker of the two.

Capacitance
~~~~~~~~~~~

The factor of 1.15 goes to every view that models wires on met1 to met4, and
to nothing else:

=====================  ===============================================  ==========================================
view                   raised                                           left as it is
=====================  ===============================================  ==========================================
Liberty, three         nothing                                          pin capacitances, which belong to the
corners                                                                 cells and are not metal capacitance
technology LEF         ``CAPACITANCE CPERSQDIST`` and                   li1, met5, resistance, vias
                       ``EDGECAPACITANCE`` of met1 to met4
layer RC of placement  ``-capacitance`` of the ``set_layer_rc`` lines   li1, met5, resistance, vias
and routing            for met1 to met4
extraction rules,      coupling and fringe columns of every             distance and resistance columns, the
min, nom and max       ``OVER``, ``UNDER``, ``DIAGUNDER`` and           ``RESOVER`` tables, metals 1 and 6
                       over-under table of metals 2 to 5
=====================  ===============================================  ==========================================

The extraction rules count li1 as metal 1 (``LayerCount 6``), so met1 to met4
are metals 2 to 5. The script confirms this by matching each metal's table
width with the layer width in the technology LEF (0.17, 0.14, 0.14, 0.3, 0.3
and 1.6 um). A row of a capacitance table gives the spacing to the neighbour,
the coupling capacitance to it, the fringe capacitance to the layers above and
below, and the resistance per unit length. Only the two capacitance columns
are raised. The diagonal tables hold their value in the fringe column and get
the same factor. A table belongs to the wire being extracted, so a met1 wire
over li1 (``Metal 2 OVER 1``) is raised, while an li1 wire under met1
(``Metal 1 UNDER 2``) is not. The ``RESOVER`` tables hold resistance only.

=========================================  ===============  =================
value                                      installed        updated
=========================================  ===============  =================
met1 ``CAPACITANCE CPERSQDIST``            25.7784E-6       29.64516E-6
met1 ``EDGECAPACITANCE``                   40.567E-6        46.65205E-6
met4 ``CAPACITANCE CPERSQDIST``            8.41537E-6       9.6776755E-6
met1 ``set_layer_rc -capacitance``         1.72375E-04      1.9823125E-04
met3 ``set_layer_rc -capacitance``         2.14962E-04      2.472063E-04
nom rules, metal 2 over 0 at 0.14 um,      0.000105491      0.00012131465
coupling
nom rules, metal 2 over 0 at 0.14 um,      9.52417e-06      1.09527955e-05
fringe
=========================================  ===============  =================

Each set of rules has 1,142 raised values in 658 rows. The frozen routed
layout, extracted with the installed and the updated nom rules, shows 15.1%
more net capacitance in total, with a median net at 15.0%.

Withdrawn cells in the frozen design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen routed netlist holds 4,980 instances of 21 withdrawn cells among
its 181,185 components (fill and taps included). Almost three quarters are
``a22oi_1`` and ``o22ai_1``. There is no ``mux4`` at all, and only ten
three-input XOR and XNOR cells remain. The instances are spread over every
unit, and the two lanes hold 1,238 of them. The synthesized netlist holds
5,613 (110 of them XOR3 and XNOR3), and the layout flow's remapping and repair
account for the difference.

============  =========
cell          instances
============  =========
a22oi_1       2,063
o22ai_1       1,521
a221oi_1      420
o221ai_1      270
o2bb2ai_1     199
a31oi_1       123
o211ai_1      119
a2bb2oi_1     88
a32oi_1       42
a211oi_1      33
o2111ai_1     33
o31ai_1       24
o32ai_1       19
o41ai_1       7
xnor3_1       7
a41oi_1       5
o311ai_1      3
a311oi_1      1
xnor3_2       1
xnor3_4       1
xor3_1        1
total         4,980
============  =========

``scripts/check_withdrawn.py`` finds these instances in a netlist or a placed
DEF and fails on any of them, and ``--by-unit`` breaks them down by unit and
cell. The ECO's netlists and layout are checked with it against
``withdrawn.txt``.

ECO onto the kit update
-----------------------

The ECO works on the frozen routed layout, which ``make`` rebuilds from the
frozen RTL and scripts, and changes nothing else. Its stages each write a
database in ``build/eco/flow``:

=======  ===========================================================
stage    work
=======  ===========================================================
swap     replace every withdrawn cell, legalize the changed cells with
         every other cell locked, route their nets again
repair   repair slew, load, setup and hold on wires extracted with the
         updated rules, legalize and route the changed cells
finish   repair once more on the routed wires, antennas, fill, the
         final views and the list of changed cells that moved
=======  ===========================================================

A drive-1 AOI or OAI cell becomes the drive-2 cell of the same name, except
where the inputs that a split puts behind an extra gate had 0.8 ns of setup
slack at ss on the frozen layout with the updated extraction. There an
AOI22, OAI22, AOI221, OAI221, AOI2BB2 or OAI2BB2 becomes two smaller cells,
for 10 to 40% less area than the drive-2 cell. A three-input XOR or XNOR
becomes two two-input cells, and a four-input multiplexer three two-input
ones, the last cell keeping the old drive. The drive-2 cells alone would
have taken the routed layout to 47.3% utilization, over the 47% bound,
while the splits keep it at 46.75%.

Outline, pins, macros, clock trees and the grid stay as they were. The
sign-off command holds them against the frozen layout, and holds every other
cell of the frozen layout to its place except those that the ECO changed
and then moved, which the finish stage lists. The ECO's layout netlist is
proved equal to the frozen one, register by register. The frozen
synthesized netlist gets the same replacements, with drive-2 cells
throughout, and serves as the ECO's synthesized netlist in sign-off.

Memory clock gates (release 1.1)
--------------------------------

Release 1.1 stops each memory's clock in the cycles in which the memory is
not accessed. The macros' Liberty charges the same energy on ``clk0`` at
every edge, selected or not, so in release 1.0 the eight memories draw their
full clock power on every ``clk_core`` cycle although each is accessed on a
few percent of them. Release 1.1 is made as a functional ECO on the routed
layout of the ECO onto the kit update, and changes nothing else in the
block's function.

Gate and enable
~~~~~~~~~~~~~~~

In each memory wrapper ``clk0`` comes from a ``kgeo_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``) on ``clk_core``. Its enable is
``~csb_q & ~scan_mode``, the request register's chip select, active for a
read or a write, with scan mode low. The gate's latch takes the enable while
the clock is low, so exactly the edge at which the macro samples an active
chip select passes, and no other. Back-to-back accesses keep the gate open
for as many edges. The request register itself is unchanged, so the macro
sees the same inputs at the same edges as in release 1.0.

The gate's test input is tied low, an exception to the rule that every
clock gate takes ``scan_en`` there. The macro is no scan element. With the
gate open in shift or capture, the macro would be clocked with whatever the
chains hold in the request registers and would write the tables at random,
which is what release 1.0 does. In release 1.1 the memories see no clock
edge while ``scan_mode`` is high, and their contents survive a scan test.

Read data while the clock is stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro with a stopped clock keeps driving the word of its last read. The
read data register behind it still samples every cycle, and so holds that
word too. Every unit takes a memory's read data only in the cycle fixed by
its own access, three cycles after it presented chip select to the wrapper
(the event pipeline for knots, heights and attitude samples, the flight
counters for table and window reads through the register port, and the
attitude store's copy returns). A held word is therefore never used. Note that the kit's simulation model
drives its read data unknown one nanosecond after every clock edge, so only
the gated design shows the held word in simulation. The model also keeps
the last access's chip select sampled while its clock is stopped, so the
macro stays selected with its clock low, for as long as the next access
takes. The macro's views say nothing against that state, but no
transistor-level run of a long stop was made.

Leaving scan mode
~~~~~~~~~~~~~~~~~

The last shift can leave a request register with chip select and write
enable active. If ``scan_mode`` then fell with the clock running, the first
edge would write that word, and the second edge a word that the shift left
in the logic ahead of the wrapper, so up to two words a memory. The tester
must therefore leave scan mode in this order:

#. ``scan_en`` low, with ``scan_mode`` still high,
#. ``rst_core_n`` low,
#. at least one rising edge of ``clk_core`` and one of ``clk_reg``,
#. ``scan_mode`` low, with ``rst_core_n`` still low,
#. the usual reset release, at least 160 ns after ``scan_mode`` falls.

In scan mode the request registers' synchronous clear takes ``rst_core_n``
straight from the pin, so the edge in step 3 clears chip select and write
enable in every wrapper. The same edge clears the edge-aligned stage of the
core reset synchronizer, which drives the clear once scan mode ends. The
memory clocks stay stopped through all five steps. We chose this order over
adding the core reset to the gate's enable. The edge-aligned reset stage is
itself loaded by the shift, so an enable that waited for it would still
need the same edge, and the asynchronous reset would cut short an access
that is under way when ``rst_core_n`` falls, which release 1.0 completes.
The ``clk_reg`` edge clears the register port's side in the same way.

Scan mode is entered with ``clk_core`` stopped, or with ``rst_core_n`` held
low for two ``clk_core`` edges before ``scan_mode`` rises. ``scan_mode``
reaches the gates' enables without a register, and a change just before an
edge, while a memory is selected, could cut that memory's clock pulse short.

Timing
~~~~~~

Each memory's pin hangs alone on a leaf buffer of the tree, and the gate
takes that buffer's place on the same input net. The memories are then
clocked 0.10 to 0.18 ns later at ss than in release 1.0, the gate's delay
less the buffer's, instead of the gate's whole delay of about 0.3 ns.
Setup into the read data registers loses that time, and hold at the
memories' inputs needs as much more, but the inputs keep 0.12 ns of hold
slack at ff with no repair. The enable path from ``csb_q`` to the gate has most of a
cycle.

Expected power
~~~~~~~~~~~~~~

The access rates below are the share of ``clk_core`` cycles with chip
select active in the workload run, read from the activity of the release
1.0 sign-off of the ECO onto the kit update. A memory's clock energy per
cycle is its Liberty's rise and fall energy on ``clk0``. Both columns of
power include the memory's leakage (18 uW for a 32x512 memory, 9.5 uW for
the others), which the gates leave as it is.

===============================  ============  ===========  =========  =========
memory                           energy/cycle  access rate  1.0 (mW)   1.1 (mW)
===============================  ============  ===========  =========  =========
``u_att_even``, ``u_att_odd``    27.6 pJ       11.3%        2.23 each  0.27 each
``u_knot_ee``                    19.2 pJ       3.27%        1.54       0.06
``u_knot_eo``, ``_oe``, ``_oo``  19.2 pJ       2.92%        1.54 each  0.05 each
``u_height_lo``                  18.8 pJ       1.39%        1.51       0.03
``u_height_hi``                  18.8 pJ       1.69%        1.51       0.03
total                                                       13.7       0.8
===============================  ============  ===========  =========  =========

The memories' share so falls by about 12.8 mW. The eight gates clock on
every cycle and add about 0.03 mW. The block's figure should then drop from
82.8 mW to about 70 mW, of which 48 mW is the 6 mW per memory that the
specification's power target adds to each macro whatever its activity.
These figures rest on the memories' typical-only views and are estimates.

Memory deselect (release 1.2)
-----------------------------

Release 1.2 leaves every memory deselected whenever its clock is stopped.
In release 1.1 a memory's gate passes exactly the edge that samples an
active chip select, so the macro stops with that select latched and stays
selected, with its clock low, until its next access, and a macro is never
clocked between power-up and its first access. The macro's views do not
cover either state. Release 1.2 is made as a functional ECO on the routed
layout of release 1.1 and changes nothing else in the block's function.

Requirement
~~~~~~~~~~~

Whenever a memory's ``clk0`` is stopped, the chip select that the macro
sampled at its last clock edge is inactive. This holds after every access
and every run of back-to-back accesses, while ``rst_core_n`` is asserted
(from its third ``clk_core`` edge on) and after it, so from power-up on once
the core reset has been applied, at the entry into scan mode and after the
exit from it, each given in the order below. Port 1 of every macro is
unchanged since release 1.0: its clock ``clk1`` is tied low and never
moves, and its select is tied inactive.

Gate and enable
~~~~~~~~~~~~~~~

Each wrapper gets one register, ``csb_last``, which takes ``csb_q`` at every
``clk_core`` edge, so that it holds the chip select that the macro sampled
at the edge before. Like the request registers it has no reset, and like
every register it is a scan register. The gate's enable becomes

   ``(~csb_q | ~csb_last | ~rst_sync_n) & ~scan_mode``

with the test input still tied low. The three terms pass:

- the edge of every access, as in release 1.1 (``~csb_q``);
- the edge after the last access of a run (``~csb_last``), at which
  ``csb_q`` is already inactive, so the macro samples an inactive select
  and then stops;
- every edge while the core reset is asserted (``~rst_sync_n``), so that
  the macro samples the select that the reset clears.

The reset term is the wrapper's edge-aligned reset, the last stage of the
core reset synchronizer, which in functional mode changes only on
``clk_core`` edges. The enable therefore changes only on clock edges, as in
release 1.1, and a core reset never cuts an access short: an access
registered at the edge at which the reset reaches the wrapper completes at
the next edge, and the edge after it samples the cleared select. The
asynchronously asserted reset is not used, since it can move the enable
at any time and end an access's clock pulse early.

The term holds the gates open for the whole reset. We chose that over a
term limited to the cycles around the reset's release, because it needs no
counter and makes the requirement hold from the third edge of any reset,
the power-up reset included, whatever state the registers came up in. The
cost is the memories' full clock power while a copy is held in reset,
about 13.7 mW as in release 1.0 (Expected power of release 1.1).

In the netlist the enable is one ``sky130_fd_sc_hd__a31oi_2``
(``~((csb_q & csb_last & rst_sync_n) | scan_mode)``), which takes the place
of the release 1.1 ``nor2_1``. The kit update withdrew ``a31oi_1``.

The added edge
~~~~~~~~~~~~~~

On the edge after the last access of a run the macro samples an inactive
chip select, so neither a read nor a write happens on it, and the word
stored at the last address is left as it was. The macro's read data after
that edge is not defined: the kit's model drives it unknown one nanosecond
after every clock edge, selected or not. The read data register samples the
word of the last read at the added edge itself, which is the same edge at
which it sampled every read data word in release 1.0, with the same hold
check from the macro's clock to its output. From the next edge on it holds
an undefined word.

Release 1.1 argued that a held word is never used. In release 1.2 no word
is held, and the argument becomes that every unit takes a memory's read data
only in the cycle fixed by its own access, three cycles after it presented
chip select to the wrapper (Read data while the clock is stopped). That
cycle ends at the added edge or, within a run, at the next access's edge,
and no unit takes the read data in any later cycle.

Entering and leaving scan mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``scan_mode`` high every enable is low, whatever the other terms hold,
and the memories see no edge in shift or capture. ``scan_mode`` reaches the
gates' latches without a register. With the reset term, a change of
``scan_mode`` while the core reset is held moves all eight enables at once,
and a change just before an edge could cut a memory's clock pulse short.
So ``scan_mode`` changes only while ``clk_core`` is stopped low.

Entry, in this order:

#. ``rst_core_n`` low for at least three rising edges of ``clk_core``. An
   access registered as the pin falls completes at the second edge, and the
   third samples an inactive select in every memory.
#. ``clk_core`` stopped low.
#. ``scan_mode`` high, then ``scan_en`` and the shift as usual.

Stopping ``clk_core`` without the reset, as release 1.1 allows, can stop it
right after an access's edge and before the added edge, and the macro then
stays selected through the whole test.

Exit, in this order:

#. ``scan_en`` low, with ``scan_mode`` still high.
#. ``rst_core_n`` low.
#. At least one rising edge of ``clk_core`` and one of ``clk_reg``. In scan
   mode the request registers' synchronous clear takes ``rst_core_n``
   straight from the pin, so this edge clears ``csb_q`` in every wrapper and
   the edge-aligned stage of the core reset synchronizer.
#. ``clk_core`` stopped low, then ``scan_mode`` low with ``rst_core_n``
   still low. Every enable rises here through the reset term, while the
   clock is stopped.
#. ``clk_core`` running again, and the reset released as usual, at least
   160 ns after ``scan_mode`` falls.

After the last shift ``csb_last`` holds whatever the chain left in it, as
do ``csb_q`` and the edge-aligned reset stage. Step 3 clears ``csb_q`` and
the reset stage, so from the first edge after ``scan_mode`` falls the reset
term holds every enable open and every macro samples an inactive select.
``csb_last`` is then irrelevant to the enable, and it has taken the cleared
``csb_q`` long before the reset is released, so the gates close on the edge
at which the release reaches the wrappers, with every macro deselected.

Timing
~~~~~~

``csb_last`` hangs on an ordinary leaf of the free-running ``clk_core``
tree, so it is clocked like the registers around it. A leaf qualifies when
it drives clock pins alone, leads back to the clock port through buffers and
inverters only, without inversion, and its pins span at most 250 um (half
perimeter). Each register takes the qualifying leaf with a sink nearest to
its memory's gate and is placed at that sink, as close as legalization
allows. The leaf then gains only a short branch, and the register's data
wires take up the distance to the gate (14 to 148 um in the 1.2 layout). The
request registers' leaf nets can run several hundred microns, and the gate's
leaf buffer (``clkbuf_1``) is too weak for a second sink, so neither has
clock slew to spare for the new register. Both enable inputs have most of a
cycle: ``csb_q`` and ``csb_last`` come straight from flops, and
``rst_sync_n`` from the synchronizer's last stage through its bypass
multiplexer and buffer tree. The memory clocks and the read paths are those
of release 1.1.

Chains
~~~~~~

The eight new registers join the ``clk_core`` chains. Chains 1 to 7 held
1,158 or 1,159 registers (8,109 in all), and the chains must stay within
one register of each other, so the 8,117 registers share out as four chains
of 1,160 and three of 1,159: each chain of 1,158 takes one or two new
registers and each chain of 1,159 at most one. Within that, each register
goes into the chain whose nearest link adds the least wire, between two
registers of it, so that no new register begins or ends a chain.

Expected power
~~~~~~~~~~~~~~

Each run of back-to-back accesses adds one edge, so the added edges are
counted by runs and not by accesses. A run begins and ends with one change
of ``csb_q`` each, so the run rate is half the toggle rate of ``csb_q``,
read here from the workload activity of the release 1.1 sign-off, before
any run of release 1.2. Knot and height reads come out as runs of one (run
rate equal to the access rate), and attitude accesses as runs of 3.8 words
on average, mostly the four words of a lookup. The edge rate is the access
rate plus the run rate. Energies, access rates and leakage are those of the
release 1.1 table.

===============  ===========  ========  =========  =========  =========
memory           access rate  run rate  edge rate  1.1 (mW)   1.2 (mW)
===============  ===========  ========  =========  =========  =========
``u_att_even``   11.3%        2.99%     14.3%      0.27       0.33
``u_att_odd``    11.3%        2.99%     14.3%      0.27       0.33
``u_knot_ee``    3.27%        3.24%     6.51%      0.06       0.11
``u_knot_eo``    2.92%        2.92%     5.84%      0.05       0.10
``u_knot_oe``    2.92%        2.92%     5.84%      0.05       0.10
``u_knot_oo``    2.92%        2.92%     5.84%      0.05       0.10
``u_height_lo``  1.39%        1.39%     2.77%      0.03       0.05
``u_height_hi``  1.69%        1.69%     3.38%      0.03       0.06
total                                              0.8        1.2
===============  ===========  ========  =========  =========  =========

The memories' share rises by about 0.4 mW. The eight new registers clock
on every cycle and add about 0.01 mW. The block's figure should then rise
from 69.9 mW to about 70.3 mW in operation. A copy held in reset draws the
memories' full clock power, about 13.7 mW, for as long as the reset lasts.
These figures rest on the memories' typical-only views and are estimates.

Speed grade kgeo_90 (release 2.0)
---------------------------------

The 90 MHz grade, ``kgeo_90``, runs ``clk_core`` at 11.111 ns for cameras
with higher event rates. Two lanes at 20 cycles per event then take 4.5 M
events/s. It carries the function of release 1.2, memory clock gates and
deselect included, and no result bit changes, so the reference model stays
as it is. The grade is a new implementation on the updated kit, from
synthesis on, not an ECO. Every other target stands: 0.334 ns of setup and
50 ps of hold uncertainty, 5% OCV, the port budgets in nanoseconds,
``clk_reg`` at 25 MHz, scan shift at 20 MHz, at most 110 cycles from event in
to result out, the drop and the layers. The crossing and reset bounds become
one core period, 11.111 ns.

RTL
~~~

The grade's RTL is the release 1.2 RTL with one patch for each unit that it
changes, applied in order to a copy (``make grade90-rtl`` writes
``build/grade90/rtl``, and ``design_90.json`` names it for ``kgeo_90`` alone).
The frozen RTL under ``rtl/`` does not change.

===================  ===========================================  ======
unit                 change                                       cycles
===================  ===========================================  ======
solver lane          balanced multiply-accumulate (``u_mac``)     0
CORDIC pair          each angle formed in two halves              0
result buffer        input register ahead of the entries          1
===================  ===========================================  ======

Module names, ports and register names stay, with these exceptions. The
lane's ``product_q`` becomes ``u_mac.product_sum_q`` and
``u_mac.product_carry_q``, and ``acc_q`` and ``term_q`` move into ``u_mac``.
The CORDIC pair gains ``g_first[s].g_partial.partial_angle`` and
``g_second[s].g_partial.partial_angle`` from stage 5 on, and its ``history``
registers from stage 5 on keep only the turns of rotations 10 to 21. The
result buffer gains ``input_valid`` and the record register ``record``.

Balanced multiply-accumulate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's loop stays two cycles: a product issued in cycle c is added and
written back in c + 1, and a product that needs that result issues in c + 2.
The program, ``LANE_LATENCY``, the operand file and the 40-cycle start
interval are unchanged. In the 1.2 lane the multiply cycle held the operand
selects, the partial products, their reduction and a 48-bit carry-propagate
add, and it was the lanes' worst path. In the grade the multiply cycle ends
before the carry-propagate add. ``kgeo_lane_mac`` recodes ``operand_a`` into
12 radix-4 Booth digits, forms 12 rows of ``operand_b`` with the usual
sign-extension constant, and reduces the 13 rows (the constant and the ones
of negative digits are the 13th) to two 48-bit vectors in five levels of 3:2
counters. The two vectors are registered. In the accumulate cycle one more
counter level adds the addend (zero, the accumulator or the registered term)
to both vectors, each inverted for a subtraction with +2 added, and one
48-bit adder, the shift and the saturation follow as before.

==============  ===========  ===============================================
port            width        meaning
==============  ===========  ===============================================
``issue``       1            a product issues in this cycle
``operand_a``   24 signed    multiplier, Booth recoded
``operand_b``   24 signed    multiplicand
``term``        48 signed    registered with the product, an addend
``add_valid``   1            the accumulator takes the sum at the end of c+1
``add_base``    2            0 zero, 1 accumulator, 2 or 3 the term
``add_sub``     1            subtract the product
``add_shift``   2            0 >>> 21, 1 >>> 22, 2 >>> 24, 3 >>> 22
``acc``         48 signed    the accumulator
``writeback``   24 signed    sat24 of the shifted sum, in cycle c+1
==============  ===========  ===============================================

The sum is ``addend + product`` or ``addend - product`` modulo ``2**48``,
exactly as in the 1.2 lane. With ``issue`` low the product and term
registers hold, and with ``add_valid`` low the accumulator holds. Each lane
has 96 more registers.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

Every single-cycle path loses 1.348 ns at 90 MHz ((12.5 - 11.111) - (0.375
- 0.334)). Against the flow's own unit slacks after the ECO's repair (run
ECO 03, 12.5 ns) that gave -1.12 to -1.25 ns for every unit. A synthesis of
the unchanged 1.2 RTL at 11.111 ns on the updated kit (record Grade 02)
bought most of it: synthesis's own layout estimate met the clock with 7 ps,
placement in the released outline left +0.411 ns at ss with scan flops,
clock gates, OCV and uncertainty in, and routing left -0.034 ns by the flow's
extraction. The cost was area: the synthesized cells grew by 39,900 um2
(10.5%) against the frozen synthesis at 12.5 ns, 15,600 um2 of it in the two
lanes, whose paths synthesis also held 0.6 ns short for the kit update that
it now sees. The table gives each unit's worst path in that placement and
its source of time in the grade.

==============  ========  ========  ===================================  =========================================
unit            ECO 03,   1.2 RTL,  worst path, 1.2 RTL at 11.111 ns     source of time in the grade
                90 MHz    placed
==============  ========  ========  ===================================  =========================================
lanes           -1.21,    +0.533,   ``step`` to ``product_q``            balanced multiply-accumulate; no lane
                -1.24     +0.411    (multiply cycle)                     reserve in the grade's synthesis
attitude store  -1.20     +0.739    ``event_tag`` to                     synthesis at 11.111 ns; no RTL change,
                                    ``u_interpolate.first_product``      so the line of sight and rotation
                                                                         schedules stay
event buffer    \-        +0.796    ``read_index`` to                    synthesis at 11.111 ns; no RTL change
into line of                        ``u_line_of_sight.dr_q``
sight
line of sight   -1.21     +0.750    ``stage`` to ``prod_hi_q``           synthesis at 11.111 ns; no RTL change
rotation        -1.25     +0.551    ``step`` to ``prod0_hi_q``           synthesis at 11.111 ns; no RTL change
CORDIC pair     -1.25     +0.635    stage to stage; the angle sums       angle sums in two halves (stage 5 and
                                    into the side FIFO (-0.405 routed    the last cycle)
                                    in one placement)
result buffer   -1.12     +0.421    CORDIC latitude sum into the seven   input register, one cycle
                                    entries (-0.034 routed)
==============  ========  ========  ===================================  =========================================

The attitude store's interpolation product keeps its fixed schedule (output
at issue + 12), because it met the clock in every placement and route of the
grade without a change. The grade's own figures are in the release notes (section Release 2.0)
with the runs that made them.

Latency
~~~~~~~

The grade adds one cycle, in the result buffer, of the five that the locked
testbench leaves (its bound is 105 cycles plus 20 for each event ahead). The
schedule up to the lane start is that of the 80 MHz design.

========================  ===========================  =========================
stage                     output valid at cycle        module
========================  ===========================  =========================
event buffer              head, one cycle after        ``kgeo_event_buffer``
                          acceptance
issue                     0                            ``kgeo_dispatch``
attitude lookup           12                           ``kgeo_attitude_store``
line of sight and height  14                           ``kgeo_line_of_sight``
rotation                  26                           ``kgeo_rotation``
lane start                28 when a lane is free       ``kgeo_dispatch``
lane result               start + ``LANE_LATENCY``     ``kgeo_solver_lane``
CORDIC pair               + at most 26                 ``kgeo_cordic_pair``
result buffer             + 3 (``res_valid``)          ``kgeo_result_buffer``
========================  ===========================  =========================

The grade states ``LANE_LATENCY`` at its value, 44, since the program is
fixed. From acceptance to ``res_valid`` that is at most 1 + 28 + 44 + 26 + 3
= 102 cycles, within 105, and the measured figure is 101.

Clock tree
~~~~~~~~~~

The memory clock gates are ordinary gates of the ``clk_core`` tree, which
the tree builder balances with the rest. The tree's non-default rule
(``CTS_NDR_0``, double spacing) goes on the levels that the tree builder
gives it, and every clock net that has it at the tree stage must keep it
through repair and routing: the clock report compares the routed layout with
the tree stage's and fails on a net that lost the rule or has a run of wire
off it longer than 6 um, the longest pin access of the frozen layout. A rule
on every clock net, leaves included, left 136 such runs in the crowded lanes
and cost 0.3 ns of setup, so the grade keeps the tree builder's levels.

Where the memories' pin wiring crowds met1 to met3, a rule net can still
give way in the full route. The finish stage therefore checks the routed
design against the tree stage before the fill, and routes each net with a
run off the rule over 6 um again, alone and first, so that the other wires
make way.

The functional and shift SDCs hold ``scan_mode`` by case analysis, and the
layout's timer gives a net held constant no slew, while sign-off still
times it. The grade's repair stages therefore lift that case analysis
during electrical repair, so that the ``scan_mode`` tree into the memory
clock gates and the reset bypasses is buffered like any other net.

Outline
~~~~~~~

The grade is placed first in the released outline, with the frozen design's
floorplan script: the same pins in the same order, the memories in the same
places and orientations and the same grid. The memories leave 1,324,339 um2
of that core, so 43 to 47% routed is 569,466 to 622,439 um2. If the grade's
routed cells fit that band, it keeps the outline as a drop-in. Otherwise its
outline is a 2:1 core at 45% of its own routed area, with the same pins on
the same edges in the same order and the same floorplan regions scaled to
it. The memories and their keep-outs take 1,738,473 um2 of a core, so a
routed area A needs a core of A / 0.45 + 1,738,473 um2, rounded up to whole
rows (2.72 um) with a width of twice the height rounded to whole sites
(0.46 um). The die adds the released margins of 20.24 um across and 21.76 um
up. The outline is decided at the grade's RTL freeze (release notes, section
Release 2.0, Outline), and then joins
the grade's locked limits as goals on die width, height and area.

The first full pass routed 643,612 um2 in the released outline, 48.60%, so
the grade takes its own outline. The rule gives 643,612 / 0.45 + 1,738,473
= 3,168,722 um2, which rounds up to a core of 2,518.96 x 1,259.36 um (5,476
sites by 463 rows, 3,172,277 um2) in a die of 2,539.20 x 1,281.12 um
(3,253,020 um2), 44.16 um wider and 21.76 um taller than the released die.
The extra width widens the channels between the memories to about 85 um
and the extra height the street to 264 um. These are the grade's locked
goals, and the routed grade uses 43.81% of the core that the memories leave.

Expected area and power
~~~~~~~~~~~~~~~~~~~~~~~

Against the routed release 1.2 layout, the grade's units grow where
synthesis sized them for the shorter period (CORDIC pair, rotation, line of
sight, about 13,000 um2 together), the clock tree grows by about 4,000 um2,
and the balanced lanes come out near the 1.2 lanes (the carry-save registers
offset the smaller multipliers). The grade therefore expects about 48 to 49%
in the released outline, above the band, as the plan's estimate of 47.6 to
49.3% said.

Power rises with the clock. Of release 1.2's 70.4 mW, 48 mW are the
memories as the drop limits take them (6 mW each), which do not scale, and
about 22.4 mW are the cells and the memories' own Liberty figures, which
scale with the clock (about +2.8 mW) and with the added cells (about +1 mW).
The grade expects about 74 mW, and a drop of about 4.7 mV of the 54 mV
allowed.

Metal-only ECO (release 1.3)
----------------------------

Release 1.3 puts the ``clk_reg`` tree of release 1.2 back on the tree's
non-default rule, ``CTS_NDR_0``, by a change of wires and vias alone. In the
1.2 layout two tree nets are off the rule for more than the 6 um allowed at
a pin:

===========================  ============================  =========  ===========
net                          driver                        routed um  off rule um
===========================  ============================  =========  ===========
``clknet_1_0_0_clk_reg``     ``clkbuf_1_0_0_clk_reg``      286.25     277.00
``clknet_2_0__f_clk_reg``    ``clkbuf_2_0__f_clk_reg``     140.00     81.41
===========================  ============================  =========  ===========

Off the rule, a tree wire keeps its width but loses the wide spacing (met2
0.14 um against 0.64 um, met3 0.30 against 0.705 um, met4 0.30 against
1.24 um), so it couples to its neighbours like a signal wire. The 1.2 layout
signed off with them, so the repair is one of margin, not of a failing
target.

The change is metal-only because the processor's owner holds the 1.2
layout, and a change that keeps every cell in its place keeps the base
layers, and a wafer started on them. Every cell of 1.2, fill and taps
included, keeps its name, master, place and orientation, and the netlist
stays that of 1.2. The masks that may change are those of the routing from
the local interconnect up to met4: li1, mcon, met1, via, met2, via2, met3,
via3 and met4. li1 changes only where a signal net that is routed again
reaches its pin by a new contact. The base layers, via4, met5, the pins,
the outline, the memories and the power grid on met4 and met5 stay as in
1.2. No cell is added, removed, resized or moved, so there is no repair by
buffers, sizing, hold buffers or antenna diodes. An antenna violation that a
new route makes is repaired by routing (a metal bridge to a higher layer
near the gate), and timing that moves must be recovered by routing alone.

The router could not keep the rule in the 80 um strip west of
``u_att_even``, where the memory's pins and other tree nets leave no room,
and three trials of routing the nets again left 220 um or more off the rule
(record Metal 01). Release 1.3 therefore draws the two nets' wires from a
route file (``eco/metal/route.txt``): met4 columns east of the VSS strap at
x = 51.72 um, met3 rows midway between the straps' via pads below the
memory, and stubs off the rule only at the five cell pins. The signal nets
within the rule's spacing of the new wires are routed again, with every
clock net and every net on a memory pin held. The stage checks the rebuilt
1.2 base against the committed digest of the 1.2 release build before it
starts, and after it the rule against 1.2 (no other rule net's wires
changed, no run off the rule longer than 6 um), the rule's spacing around
the new wires, the base and the power grid against 1.2, antennas, and every
target at every corner and in both modes, with the same function, latency
and throughput. The figures are in record Metal 02.

Speed grade in the released outline (releases 2.1 and 2.2)
----------------------------------------------------------

Release 2.1 is the 90 MHz grade with the function, clocks, ports and
targets of release 2.0, built in the released outline as a drop-in for
release 1.3: the same die (2,495.04 x 1,259.36 um), the same pins at the
same places in the same order, the same memory places and orientations and
the same met4 and met5 grid. Its RTL is the grade's with one more patch,
which folds the CORDIC pair, and its sign-off configuration is
``kgeo_90_compact``. No result bit changes, so the reference model stays as
it is. The 2.0 grade stays buildable as it was.

Area budget
~~~~~~~~~~~

The memories leave 1,324,339 um2 of the released core. The grade routed
643,612 um2 there (record Grade 06), so the fold must recover at least
21,200 um2 to reach 47%. We aim at 45%, about 47,700 um2, because the
released outline's narrower channels call for more repair than the grade's
own outline did. Recovering more than 74,100 um2 would leave the outline
larger than the 45% rule gives.

================  ==============  ==================
routed            area (um2)      recovery (um2)
================  ==============  ==================
43%               569,466         74,146
45%               595,953         47,659
47%               622,439         21,173
grade, 2.0        643,612         \-
================  ==============  ==================

Every unit but the lanes takes a new event every 10 cycles. The attitude
store, the line of sight and the rotation already share their multipliers
over those cycles, but the CORDIC pair, the largest unit (133,335 um2
routed), runs 22 rotations for each of its two CORDICs in 22 stages and can
take an event every cycle.

Choice of fold
~~~~~~~~~~~~~~

The 2.0 pair synthesizes to 111,571 um2 (the grade's synthesis at 11.111
ns): 40,954 um2 in the longitude CORDIC's 11 stages, 39,024 um2 in the
latitude CORDIC's, 5,936 um2 in the side FIFO's entries and 25,657 um2 in
the input register, the valid chain, the two angle sums and the FIFO read.
Routing added 19.5% to the unit (133,335 um2). Two folds keep every
rotation, its shift and its rounding:

==================  ===============================  ==============================  =========  =======
fold                removed                          added                           net,       latency
                                                                                     routed
==================  ===============================  ==============================  =========  =======
each CORDIC's       stages 6 to 10 of both           a 2:1 mux on the four shifted   about      23
stages used twice   CORDICs, 26,775 um2              operands of the 12 stages       14,000
                                                     left (about 1,200 cells,        um2
                                                     13,500 um2), loop-back muxes
                                                     and history steering
one set of stages   the latitude CORDIC's stages,    one more y bit and a 28th x     about      23, or
for both passes     39,024 um2, and one angle sum    bit in the longitude pass, a    45,000     24 when
                    (about 2,000 um2)                2:1 mux on stage 0's 54         um2        the input
                                                     operand bits, a Zl register                waits
                                                     and the pass control, about
                                                     3,500 um2
==================  ===============================  ==============================  =========  =======

The first fold stays below the 21,200 um2 that 47% needs, because the
shifts of a stage differ between its two uses and every shifted operand
needs a mux. The second keeps the shifts as wiring, since rotation i shifts
by i in both CORDICs, and release 2.1 takes it.

How far the stages are shared was set by the first layouts (record Compact
02). With all 11 stages shared the pair came out 58,478 um2 smaller routed,
and the units that the fold does not touch 16,420 um2 smaller, so the layout
routed at 42.94%, 753 um2 under the band. Synthesis with the build that the
2.0 grade kept (medium effort) routed at 42.95%, because the layout's repair
sized the other units back to the same area. A unit is shared only as far as
the budget needs, so the pair shares stages 0 to 4, which run rotations 0 to
9 at the widest words, and from stage 5, where the partial angle is formed,
each pass keeps its own stages as in 2.0. That layout routed at 45.31%, with
the pair 32,789 um2 smaller and 43,563 um2 recovered in all.

Folded pair
~~~~~~~~~~~

Five shared stages, ``g_stage[0]`` to ``g_stage[4]``, run two rotations each
with fixed shifts (2s and 2s + 1). An event passes through them twice: the
longitude pass turns (Px, Py) toward the x axis and continues in its own
stages ``g_first[5]`` to ``g_first[10]``, and the latitude pass then turns
the longitude pass's final x with Zl and continues in ``g_second[5]`` to
``g_second[10]``. The own stages, their partial angles and the two angle
sums are those of the 2.0 pair. The shared stages hold x unsigned in 28
bits and y in the latitude CORDIC's widths (28 bits, then 29 - i after
rotation i), one bit wider than the longitude CORDIC's from rotation 1 on.
Every value of either pass fits these widths, and each sum is exact modulo
its width, so each pass gives the 2.0 values bit for bit, and the longitude
pass takes its own narrower words again at stage 5. The longitude pass
enters at four times the scale of Px and Py instead of the 2.0 stage 0's
two, and gives the same values there, because every value of the first two
rotations is even at that scale. The 180 degree flag travels in bit 0 of
``history`` and is 0 in the latitude pass.

======================  ====================================================
register                meaning
======================  ====================================================
``pending``             the input register holds a new event that has not
                        entered stage 0
``longitude_valid[s]``  stage s holds a longitude pass; it enables
                        ``g_first[s+1]`` from s = 4 on, and
                        ``longitude_valid[10]`` is the longitude's end, when
                        stage 0 takes the latitude pass
``latitude_valid[s]``   stage s holds a latitude pass; it enables
                        ``g_second[s+1]`` from s = 4 on, and
                        ``latitude_valid[10]`` is ``out_valid``
``stage_valid[s]``      shared stage s + 1 loads at the next edge (its clock
                        gate's enable)
``latitude_select``     four copies of ``longitude_valid[9]``, one cycle
                        later; each selects the latitude operands for one
                        half of stage 0's x or y
``latitude_zl``         Zl of the next latitude pass, read from the side
                        FIFO in the cycle before the pass enters
======================  ====================================================

All of them but ``latitude_zl`` are reset asynchronously. A new event enters
stage 0 in the cycle after ``in_valid`` unless a longitude pass ends in that
cycle. It then waits one cycle in the input register, because the latitude
pass takes stage 0 first. The passes move through the shared stages in
step, so two of them can only meet at stage 0.

Stage 0 at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

The shared stages have no pass input, so only stage 0 gains logic. In the routed
2.0 grade at ss (flow extraction), the latitude CORDIC's stage 0 ran from
``middle_index`` through the side FIFO's read (5.30 ns with the index decode
and its buffers) and two rotations (3.89 ns) to ``x_kept[27]``, with +0.259
ns, and the longitude CORDIC's stage 0 ran from ``x_start`` through two
area-sized rotations at half scale to ``x_kept[25]``, with +0.254 ns. In the
fold, every operand of stage 0 comes from a register: ``x_start`` and
``y_start``, the x of ``g_first[10]``, and ``latitude_zl``, which takes Zl
a cycle ahead and so keeps the FIFO's read off the path. The added logic is
one 2:1 mux level, about 0.3 ns at ss, whose select comes from a registered
copy with 14 loads. The two rotations at 28 bits then have about 9 ns after
the clock to output delay, the mux, setup and uncertainty, against 3.89 ns at the 2.0
latitude stage's sizing, so the stage closes at 11.111 ns with no added
cycle, and synthesis spends the rest on area. ``out_valid`` is the register
``latitude_valid[10]``.

Input spacing
~~~~~~~~~~~~~

The folded pair has no ready, so it must take an input in any cycle that
the lanes can give one. An event waits in the input register for one cycle
at most, so inputs 2 or more cycles apart never overwrite a waiting one, and
an event holds its side FIFO entry from its ``in_valid`` to its
``out_valid``, at most 24 cycles, so the four entries serve inputs 6 or more
cycles apart. The lanes start events at least 8 cycles apart (section Lane
starts), and lane results keep that spacing. An assertion at the pair's
input checks exactly that spacing in every simulation: it fails if
``in_valid`` comes 1 to 7 cycles after an earlier ``in_valid``
(``grade90/compact/80_input_spacing.patch``).

Latency
~~~~~~~

Event i leaves the pair 23 cycles after its ``in_valid``, or 24 when it
waits. It waits when its ``in_valid`` comes exactly 11 cycles after the
previous event's, or 12 when that one waited too (two spacings add up to 16
or more, so no earlier event matters), and results leave in input order. The wait never adds more than one cycle to an event, so every
event stays within the bound that ``CORDIC_LATENCY`` (at most 26) sets, and
the latency table of the 90 MHz grade (section Speed grade kgeo_90, Latency)
stands as it is. From acceptance to ``res_valid`` that is at most 1 + 28 +
44 + 26 + 3 = 102 cycles, within the locked testbench's 105 plus 20 for
each event ahead. The measured figure is in the release notes with its run.

Reset and scan
~~~~~~~~~~~~~~

====================  ===================================================
event                 in the longitude pass or the latitude pass
====================  ===================================================
``rst_core_n``        clears ``pending``, every ``longitude_valid``,
                      ``latitude_valid``, ``stage_valid`` and
                      ``latitude_select`` bit and the side FIFO's indices.
                      The pass stops where it is, its data stays in the
                      stage registers and is never marked valid, so no
                      half-finished event reaches ``out_valid``
scan entry            the order of section Entering and leaving scan mode
                      holds the core reset for three edges first, so as
                      for a reset. During the shift the control registers
                      take chain data
scan exit             ``rst_core_n`` is low before ``scan_mode`` falls and
                      reaches the pair straight from the pin in scan mode,
                      so the control registers are cleared before the
                      first functional edge whatever the chain left in them
====================  ===================================================

Build
~~~~~

``make compact-X`` runs the grade's make target ``grade90-X`` for release
2.1 (``make compact-gds``, for example), in ``build/grade90_compact``. The
RTL is the grade's with ``grade90/compact/70_cordic_pair_fold.patch``
applied last. The layout uses the frozen floorplan script at its own core
size, so pins, order, memories, channels and grid come out as in release
1.2, and the project compares the routed DEF's die, pins, memory places and
orientations and met4 and met5 special nets with the 1.3 layout. After each
hold repair a buffer is put between any delay cell and the output that it
drives (``PORT_DRIVERS_BUFFERED``), because a delay cell's bent delay table
made the timing model read the result link up to 10.5 ps late at the top
level's load (record Compact 02).

reg_ack clear (releases 1.4 and 2.2)
------------------------------------

Releases 1.4 and 2.2 change the clear of one register in the three layouts
that a processor takes: ``reg_ack`` is cleared by a reset synchronizer of
``rst_reg_n`` alone on ``clk_reg``, ``u_reset_reg``, so a core reset reaches
it on ``clk_reg`` edges only (section Resets). Each release is
``eco/regack/rtl.patch`` on the RTL of the release that it replaces, and a
functional ECO on that release's routed layout.

=======  ============================  ===================  ==================================
release  configuration                 start layout         RTL
=======  ============================  ===================  ==================================
1.4      ``kgeo_regack``               1.3, 80 MHz          1.2 with the patch
2.2      ``kgeo_90_regack``            2.0, 90 MHz, own     2.0 with the patch
                                       outline
2.2      ``kgeo_90_compact_regack``    2.1, 90 MHz,         2.1 with the patch and the folded
                                       released outline     pair's input spacing set to 8
=======  ============================  ===================  ==================================

``u_reset_reg`` is a ``kgeo_reset_sync`` like the others: ``rst_reg_n``
clears its two flops at once, the second releases ``reg_ack``'s clear on
the second ``clk_reg`` edge after ``rst_reg_n`` rises, and in scan mode the
pin passes straight through. The register's data input stays
``reg_hold_next``, which the edge-aligned handshake reset holds low from the
second ``clk_reg`` edge after ``rst_core_n`` falls.

The ECO stage (``eco/regack/regack.tcl``) adds the two flops as scan flops
on ``reg_ack``'s leaf clock net and its multiplexer, stitches the flops into
the ``clk_reg`` chain just ahead of ``reg_ack`` (88 flops in chain 0),
removes the handshake synchronizer's bypass multiplexer and the buffers
that drove only the old clear, and routes again only the nets whose pins
changed. The finish stage (``eco/regack/finish.tcl``) repairs slew, load and
fanout with the ECO's 10% slew margin and timing only where it fails, so
that no cell away from the change is padded, then adds diodes where the
antenna rule needs them, fills the rows and writes the views. Sign-off
holds every other cell of the start layout to its place, with the cells
that the finish stage lists and the two new clock sinks. The synthesized
netlist of the start release is changed by the same procedure with plain
flops (``eco/regack/synth_netlist.tcl``), and each layout is proved equal to
its RTL.

``make regack`` builds release 1.4 in ``build/regack``. ``make regack90-X``
and ``make regack-compact-X`` run the grade's make target ``grade90-X`` for
the two layouts of release 2.2 (``make regack90-gds``, for example), in
``build/grade90_regack`` and ``build/grade90_compact_regack``, each from its
start layout, which its own grade builds.

Module boundaries
-----------------

Every module runs on ``clk_core`` unless marked, takes ``clk``, ``rst_n``
(the synchronized core reset, asserted asynchronously) and ``scan_en`` (the
test enable of its clock gates), and names its ports as below. A pulse is
high for one cycle. Fields that travel with a pulse are valid in that cycle
only. Data registers carry no reset; valid bits, counters and state do.

``kgeo_event_buffer``
  ``ev_valid``, ``ev_ready``, ``ev_data[63:0]`` (the link); ``head_valid``,
  ``head_data[63:0]``, ``pop`` (the dispatcher pops the head when it issues).

``kgeo_dispatch`` (parameter ``LANES``, holds the lanes)
  ``head_valid`` in, ``issue`` out (pulse, also pops the event buffer);
  ``rot_valid`` (pulse at issue + 26), ``rot_dx``, ``rot_dy``, ``rot_dz``
  ``[23:0]``, ``rot_h[15:0]``, ``rot_tag[31:0]``, ``rot_amp[11:0]``,
  ``rot_status[1:0]`` in; ``sat_x``, ``sat_y``, ``sat_z`` ``[23:0]`` in;
  ``cor_valid`` (pulse), ``cor_px``, ``cor_py``, ``cor_zl`` ``[23:0]``,
  ``cor_tag``, ``cor_amp``, ``cor_status[3:0]`` out; ``result_pop`` in (a
  result left the block); ``busy`` out (an event is between issue and the
  result link).

``kgeo_solver_lane``
  ``start`` (pulse, only while ``ready``), ``dx``, ``dy``, ``dz`` ``[23:0]``,
  ``h[15:0]``, ``sat_x``, ``sat_y``, ``sat_z`` in; ``ready`` out; ``done``
  (pulse at start + ``LANE_LATENCY``), ``px``, ``py``, ``zl`` ``[23:0]``,
  ``off_earth``, ``limb`` out.

``kgeo_cordic_pair``
  ``in_valid`` (pulse), ``px``, ``py``, ``zl``, ``tag``, ``amp``,
  ``status[3:0]`` in; ``out_valid`` (pulse at in + ``CORDIC_LATENCY``),
  ``lat[23:0]``, ``lon[23:0]``, ``out_tag``, ``out_amp``, ``out_status`` out.
  ``in_valid`` pulses come at least 6 cycles apart (the lanes give 8 or
  more, section Lane starts).

``kgeo_result_buffer``
  ``in_valid`` (pulse), ``tag``, ``lat``, ``lon``, ``amp``, ``status`` in;
  ``res_valid``, ``res_ready``, ``res_data[95:0]`` (the link); ``pop`` out
  (pulse when a result is taken). It zeroes latitude and longitude when
  ``status[3]`` is set.

``kgeo_attitude_store``
  the attitude link; ``issue``, ``tag[31:0]``, ``amp[11:0]`` in (from the
  event at issue); ``q_valid`` (pulse at issue + 12), ``q0`` to ``q3``
  ``[23:0]``, ``q_status[1:0]``, ``q_tag``, ``q_amp`` out; ``align0`` to
  ``align3`` ``[31:0]`` in; the window ``win_req`` (held until ``win_ack``),
  ``win_slot[7:0]``, ``win_word[1:0]`` in, ``win_ack`` (pulse),
  ``win_rdata[31:0]`` out; ``held``, ``newest_tag[31:0]``,
  ``dropped[15:0]`` out; ``rst_sync_n`` in (the synchronous reset of the
  memory write path). It holds ``u_att_even`` and ``u_att_odd``.

``kgeo_line_of_sight``
  ``issue``, ``row[9:0]``, ``column[9:0]`` in; ``los_valid`` (pulse at
  issue + 14), ``x``, ``y`` ``[23:0]``, ``h[15:0]`` out; ``center_col``,
  ``center_row`` ``[15:0]``, ``pixel_scale[23:0]``, ``distortion[23:0]``,
  ``height_scale[7:0]`` in; the table port ``tbl_req`` (held until
  ``tbl_ack``), ``tbl_we``, ``tbl_addr[11:0]`` (0x400 to 0xFFF),
  ``tbl_wdata[31:0]`` in, ``tbl_ack`` (pulse), ``tbl_rdata[31:0]`` out;
  ``rst_sync_n`` in. It holds the four knot banks and the two height
  memories. ``tbl_we``, ``tbl_addr`` and ``tbl_wdata`` are held while
  ``tbl_req`` is high, and a request still high in the cycle after
  ``tbl_ack`` is taken as a new access.

``kgeo_rotation``
  ``q_valid``, ``q0`` to ``q3``, ``q_status``, ``q_tag``, ``q_amp`` in;
  ``los_valid``, ``x``, ``y``, ``h`` in; ``rot_valid`` (pulse at issue + 26),
  ``dx``, ``dy``, ``dz``, ``rot_h``, ``tag``, ``amp``, ``status[1:0]`` out.
  It relies on ``los_valid`` two cycles after ``q_valid``.

``kgeo_register_port``
  ``clk_reg`` side: the register port pins and the handshake resets
  (``handshake_reg_rst_n``, ``handshake_reg_rst_sync_n``, and
  ``handshake_core_rst_sync_n`` for the core side), all made from both reset
  pins. Core side:
  ``cfg_req`` (held until ``cfg_ack``), ``cfg_we``, ``cfg_addr[11:0]``,
  ``cfg_wdata[31:0]`` out, stable while ``cfg_req`` is high; ``cfg_ack``
  (pulse) and ``cfg_rdata[31:0]`` in.

``kgeo_config``
  the core side of the register port; the registers of the map; the
  constants out; ``tbl_*`` to the line of sight; ``win_*`` to the attitude
  store; the status inputs.

Wrappers: ``kgeo_sram_32x512``, ``kgeo_sram_32x256``, ``kgeo_sram_8x1024``
(port 0 only: ``cs``, ``we``, ``addr``, ``wdata`` registered inside the
wrapper by flops without asynchronous reset, ``cs`` and ``we`` cleared by
``rst_sync_n`` on a clock edge; ``rdata`` captured by a register next to the
macro, so a read requested in cycle ``c`` returns its word in cycle ``c + 3``;
port 1 deselected and tied);
``kgeo_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``);
``kgeo_sync`` (two-flop synchronizer); ``kgeo_reset_sync`` (asynchronous
assertion, two-flop release, bypassed in scan mode).

Solver lane program
-------------------

A lane runs one fixed program of 44 cycles, so ``LANE_LATENCY`` is 44. The
start pulse is cycle 0, in which the lane captures ``dx``, ``dy``, ``dz``,
``h``, the satellite position and ``A = A0 + h``. A product issued in cycle
``c`` is added in cycle ``c + 1`` and written back at the end of that cycle,
so an operation that reads it issues in ``c + 2`` or later. A chain of
products that feeds one sum issues in consecutive cycles, and a shift in the
table marks the cycle whose sum is written back. ``done`` is high in cycle 44
with ``px``, ``py``, ``zl``, ``off_earth`` and ``limb``.

The accumulate column says what the product is added to: 0, the running sum
of the previous cycle, or a preloaded term. A product marked "minus" is
subtracted. The preloaded terms turn the specification's forms into one exact
sum each, for example ``x + asr(x*r, 22) = asr(x*2**22 + x*r, 22)`` and
``KZ0 - asr(h*KZ1, 24) = asr((KZ0 + 1)*2**24 - 1 - h*KZ1, 24)``.

=====  ==================  ========================  ===================  =====  ======
cycle  operation           product                   accumulate           shift  to
=====  ==================  ========================  ===================  =====  ======
0      start               inputs captured
1      kz                  minus h * KZ1             (KZ0+1)*2**24 - 1    24     V0
3      dzs                 dz * kz                   0                    22     V1
4      Szs                 SAT_Z * kz                0                    22     V2
5      B                   SAT_X * dx                0
6                          Szs * dzs                 sum
7                          SAT_Y * dy                sum                  22     V3
8      a2                  dx * dx                   0
9                          dzs * dzs                 sum
10                         dy * dy                   sum                  22     V1
11     Cn                  A * A                     0
12                         minus SAT_X * SAT_X       sum
13                         minus SAT_Y * SAT_Y       sum
14     Cn24                minus Szs * Szs           sum                  22     V2
15     D                   B * B                     sum
16                         e * Cn24                  sum
17     w0                  minus a2 * r0             2**45                22     V2
19     x (seed)            y0 * M                    0                    21     V2
20     r1                  w0 * r0                   0                    22     V4
21     step 1, r           minus y0 * x              2**43                22     V1
22     w1                  minus a2 * r1             2**45                22     V2
23     step 1, x           x * r                     x * 2**22            22     V1
24     step 1, g           y0 * r                    y0 * 2**22           22     V2
25     r (1 / a2)          r1 * w1                   0                    22     V4
26     step 2, r           minus x * g               2**43                22     V0
27     kz2                 kz * kz                   0                    22     V1
28     step 2, x           x * r                     x * 2**22            22     V0
29     step 2, g           g * r                     g * 2**22            22     V1
30     g2                  kz2 * KC                  0                    22     V1
31     step 3, r           minus x * g               2**43                22     V2
33     step 3, x           x * r                     x * 2**22            22     V0
35     t                   minus B * r               0
36                         minus sqrtD * r           sum                  22     V0
38     Pz                  dz * t                    SAT_Z * 2**22        22     V2
39     Px                  dx * t                    SAT_X * 2**22        22     ``px``
40     Py                  dy * t                    SAT_Y * 2**22        22     ``py``
42     Zl                  Pz * g2                   0                    22     ``zl``
=====  ==================  ========================  ===================  =====  ======

Three steps use small logic of their own beside the multiply-accumulate:

* Cycle 12 forms ``e = a2 - ONE`` and ``r0 = 2*ONE - a2`` from V1.
* Cycle 18 reads ``D`` from the accumulator and ``B`` from V3. It sets
  ``off_earth`` for ``D < 0`` or ``B >= 0``, and otherwise ``limb`` for
  ``D < 2**36``. For ``D > 0`` it finds the
  highest pair of bits ``{D[2j+1], D[2j]}`` that is not zero (``j`` from 0 to
  23), which gives ``n = 20 - 2j``, ``k = 21 - j`` and ``M = D[2j+1 -: 22]``
  with zeros below bit 0, and looks up ``y0 = SEED[M[21:18]]``.
* Cycle 35 forms ``sqrtD`` from ``x`` in V0 by the shift ``k``, or 0 when
  ``D <= 0``.

``r0`` is a 24-bit word, so for ``a2 = 0`` it wraps to ``-2**23``. Only a
zero direction gives that ``a2``.

Register use
~~~~~~~~~~~~

The lane has one set of registers. Besides the captured inputs, the
accumulator and the product, it holds five work registers and a few side
registers. A value can be read from the cycle given until the last cycle
given.

========  =========================================================================
register  contents, readable in cycles
========  =========================================================================
V0        kz 3 to 27, r of step 2 28 to 29, x of step 2 30 to 33, x of step 3 35,
          t 38 to 40
V1        dzs 5 to 9, a2 12 to 22, r of step 1 23 to 24, x of step 1 25 to 28,
          kz2 29 to 30, g of step 2 31, g2 32 to 42
V2        Szs 6 to 14, Cn24 16, w0 19 to 20, x (seed) 21 to 23, w1 24 to 25,
          g of step 1 26 to 29, r of step 3 33, Pz 40 to 42
V3        B 9 to 35
V4        r1 22 to 25, r 27 to 36
inputs    dx, dy, dz, SAT_X, SAT_Y, SAT_Z, h and A, 1 to 40
side      e and r0 13 to 20, M and y0 19 to 24, k and the flags 19 to 44,
          sqrtD 36
outputs   ``px`` 41 to 44, ``py`` 42 to 44, ``zl`` 44
========  =========================================================================

Overlap of two events
~~~~~~~~~~~~~~~~~~~~~

The program issues 36 products, and cycles 0, 2, 18, 32, 34, 37, 41 and 43
issue none. When event ``n + 1`` starts exactly 40 cycles after event ``n``,
cycles 40 to 43 of event ``n`` are cycles 0 to 3 of event ``n + 1``. Event
``n`` issues in 40 and 42, where event ``n + 1`` issues nothing, and event
``n + 1`` issues in 1 and 3, where event ``n`` issues nothing, so no
multiply or add slot is shared. No register needs a second copy either. Event
``n`` reads its inputs for the last time in cycle 40, in the same cycle that
event ``n + 1`` captures its own at the clock edge that ends it. Event ``n``
reads V0 to V4 for the last time in cycle 42, and event ``n + 1`` writes its
first work register at the end of that cycle. The side registers and the
flags are written between cycles 12 and 35, long after ``done`` of the
previous event.

``ready`` is high when no event is still issuing (every event in flight has
reached cycle 43) or when the only event in flight is in its cycle 40. A start
in cycle 41 would issue kz in the slot of Zl, so ``ready`` stays low until Zl
has issued. The lane therefore takes a new event 40 cycles after its
previous start under load, 43 cycles after it when the next ray arrives in
cycle 41 or 42, and at once when idle. Two events at most are in flight, and each has its own
cycle counter.
