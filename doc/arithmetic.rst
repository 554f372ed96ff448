Arithmetic
==========

Every result of the engine is defined bit for bit by the rules below. The reference model
(``tb/atb_model_pkg.sv``) implements them, and the RTL must match it exactly.

Formats and common rules
------------------------

We use IEEE 754 binary32 (FP32) and bfloat16 (BF16, the upper half of an FP32 word).
The same rules hold for every operation in the top:

- An input with biased exponent 0 is taken as a zero of its sign (subnormals flushed).
- The exact result is rounded to the target precision, to nearest with ties to even (RNE), as if the exponent
  range were unbounded. A rounded result whose biased exponent is 0 or less becomes a zero of its sign. One above
  254 becomes an infinity of its sign.
- Infinities and NaN follow IEEE 754 (for example inf - inf and inf x 0 are NaN). Every NaN result is the
  canonical quiet NaN: 0x7FC00000 in FP32, 0x7FC0 in BF16.
- An exact zero sum is +0, unless both addends are -0.
- An infinity or NaN in any operand or result sets a sticky status bit (see the interface specification).

Probability and dS
------------------

For each key of a beat, with S and dP from the stream and LSE and D from the row-statistics memory:

#. ``x = S - LSE``, FP32 subtraction.
#. ``p = exp(x)`` to BF16, by the algorithm below.
#. ``g = dP - D``, rounded once from the exact difference straight to BF16. Rounding to FP32 first would round
   twice: dP = 0x3F808000 and D = 0xB0800000 give 0x3F81.
#. ``dS = p x g``: the exact 16-bit significand product rounded to BF16.

exp
~~~

The input x is FP32 with its subnormals already flushed.

#. NaN gives NaN. +inf gives +inf. -inf and every x <= -256 give +0. Every x >= 256 gives +inf.
   A zero gives 1.0 (0x3F80).
#. Otherwise take the 24-bit significand m (hidden one included) and biased exponent e, and form the
   magnitude with 16 fraction bits, ``F = floor(m x 2^(e - 134))``. F is 0 when the shift is 24 or more.
   X is F, negated in two's complement when x is negative.
#. ``Y = floor(X x 94548 / 2^16)``, where 94548 is log2(e) x 2^16 rounded. Y has 16 fraction bits.
#. ``n = floor(Y / 2^16)`` is the integer part and ``f = Y mod 2^16`` the fraction.
#. With ``i = f >> 10`` and ``r = f mod 2^10``, the table ``T[k] = round(2^(k/64) x 2^16)`` for
   k = 0 to 64 (T[0] = 65536, T[64] = 131072; ties do not occur) gives
   ``M = T[i] + floor((T[i+1] - T[i]) x r / 2^10)``, which lies in [2^16, 2^17).
#. M is rounded to 8 significant bits by RNE (keep bits 16 to 9, guard bit 8, sticky bits 7 to 0).
   A carry out of the rounding makes the significand 1.0 and adds one to n.
#. The biased exponent is n + 127. At 255 or more the result is +inf, at 0 or less it is +0.

Over x in [-88, 88] the result is within one BF16 unit in the last place of the correctly rounded exp, which
the model's unit test measures against double precision.

Lane product and accumulator
----------------------------

Each lane multiplies a BF16 dS by a BF16 query element q.

- Product. With significands ma and mb (8 bits, hidden one included), exponents ea and eb and sign
  sa xor sb: ``ep = ea + eb - 127``. The product significand is ``P = +/-(ma x mb) << 7`` (its magnitude is below
  2^23). If either input is zero or subnormal, or ep <= 0, the product is zero with ep = 0.
- Special products. An input with exponent 255, or ep > 254 with both inputs finite and nonzero, makes the product
  special. A special product is NaN if either input is NaN or if an infinity meets a zero or subnormal, and
  otherwise an infinity with the product's sign. A special product enters the accumulator as zero with ep = 0 and
  sets the lane's sticky flag for its kind (NaN, +inf or -inf).
- Accumulator. A 32-bit two's complement significand A and an 8-bit exponent E, value ``A x 2^(E - 148)``.
  The first beat of a pass loads A = P, E = ep and the flags of that product. Every other beat aligns the operand
  with the smaller exponent by an arithmetic right shift of the difference (32 or more gives all sign bits) and adds:
  if ep > E, ``A = (A >>> (ep - E)) + P`` and ``E = ep``, else ``A = A + (P >>> (E - ep))``. E never falls.
  With at most 256 beats a pass, \|A\| stays below 2^31 and the sum cannot overflow.
- Conversion to FP32 (in the tile, at drain). If the NaN flag is set, or both infinity flags are, the result is
  0x7FC00000. Otherwise +inf gives 0x7F800000 and -inf 0xFF800000. Otherwise A = 0 gives +0. Otherwise, with
  the sign of A and M = \|A\| whose leading one is at bit k, the biased exponent is E + k - 21 and the significand
  is M rounded to 24 bits by RNE (a carry adds one to the exponent). The common rules then apply (zero of its sign
  at 0 or less, infinity of its sign above 254).

Inverse rotation and partial sums
---------------------------------

A rotation pair is the FP32 drain values (x, y) of lanes 2j and 2j+1 of a tile, with the BF16 cosine c and
sine s of its key and pair from the table. Each product is rounded to FP32, then each sum:

- ``x' = fadd(fmul(c, x), fmul(s, y))``
- ``y' = fsub(fmul(c, y), fmul(s, x))``
- the partial sums become ``fadd(px, x')`` and ``fadd(py, y')``.
