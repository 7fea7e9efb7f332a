Run 03: delay tracker in the model
==================================

The reference model was run alone for 120,000 pairs on a band-limited white
reference (30% of the band, 6,000 rms), a path gain of 0.8 at 90 degrees and
noise 40 dB down, with LMS and tracking on from cold taps.

With the loop shifts floored, as first written, the delay ran away in every
case, from 40.0 to 210 samples in 110,000 pairs, and the residual stayed near
0 dB. The cause is ``u >>> KI``: any small negative ``u`` gives -1, so the
integrator gains -1 at almost every loop update and drives the step to its
clamp. The specification now rounds these shifts half up.

With rounding, these are the delays (samples) and residuals (dB below the
observation) after 110,000 pairs, with MU = 7, KP = 4 and KI = 12:

=======  ==========  ===========  ================  ================
EQ_TAPS  True delay  Start delay  Delay at end      Residual at end
=======  ==========  ===========  ================  ================
3        40.00       40.00        40.000            -36.0
3        40.25       40.00        40.266            -30.1
3        40.50       40.00        40.500            -27.9
3        40.00       40.60        40.015            -34.3
2        40.00       40.00        40.954            -24.3
2        40.25       40.00        38.845            -0.9
2        40.50       40.00        39.043            -0.6
2        40.00       40.60        41.000            -40.1
=======  ==========  ===========  ================  ================

At three taps the delay settles on the true value and stays there once the
LMS has converged, which is the behaviour case S1 of the review asks for. At
two taps the centre tap is tap 0, so the early-late pair is not symmetric
about the main tap, and the delay settles up to 1.2 samples off with a
residual near 0 dB. EQ_TAPS is therefore 3. The table comes from a scratch
script around the model, which is not kept. The bench's ``track`` run now
holds the same behaviour on the RTL: after 40,000 pairs of one dwell the DELAY
register must equal the model's and lie within 1/16 sample of the true delay.
