# Coverage exclusions for the sign-off configuration; no module is kept out of the mutant draw

# saturation that no 10-bit converter sample can reach
[[coverage.exclude]]
module = "farrow_interpolator"
text = ["rounded > 17'sd2047", "rounded < -17'sd2048"]
reason = "the cubic interpolator gains at most 1.25 on any mu below one, so 10-bit samples give at most 1,280 in magnitude (worked through the RTL arithmetic for every mu), far inside the 12-bit clip"

[[coverage.exclude]]
module = "carrier_recovery"
text = ["rounded_i > 14'sd2047", "rounded_q > 14'sd2047"]
reason = "the derotator input is the interpolator output, at most 1,280 per rail, so its magnitude stays below 1,811 and the rotation by a sine of amplitude 2047/2048 cannot reach the 12-bit clip on either rail"

[[coverage.exclude]]
module = "cma_error"
text = ["scaled_rounded < -13'sd2048"]
reason = "the product of two 12-bit signed operands is at least -2048 * 2047, which rounds to -2047 after the shift by 11, so the lower clip of the error is never taken"
