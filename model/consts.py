"""The constants the model decides (doc/plan.rst, Constants); gen_pkg.py writes
them into rtl/soqpsk_pkg.sv."""
import numpy as np
import rx
import design

TIMING_KP, TIMING_KI = 1, 10
CARRIER_KP, CARRIER_KI = 4, 12
EQ_MU = 4
CMA_MODULUS = 800
TIMING_LOCK_THRESHOLD = 200
CARRIER_LOCK_THRESHOLD = 150
MF_SHIFT = 6
DECODER_POLARITY = 0          # output bit = b(n) xor b(n - 2) xor DECODER_POLARITY


def mf():
    h, bias, _ = design.mf_coefficients(CMA_MODULUS, MF_SHIFT)
    return h.tolist(), bias.tolist()


def default_config():
    h, b = mf()
    return rx.Config(t_kp=TIMING_KP, t_ki=TIMING_KI, c_kp=CARRIER_KP, c_ki=CARRIER_KI,
                     eq_mu=EQ_MU, cma_modulus=CMA_MODULUS,
                     timing_lock_thr=TIMING_LOCK_THRESHOLD,
                     carrier_lock_thr=CARRIER_LOCK_THRESHOLD,
                     mf_coef=h, mf_bias=b, mf_shift=MF_SHIFT, polarity=DECODER_POLARITY)


def preamble(n=192):
    """Known preamble: PN9 (x^9 + x^5 + 1) from all ones, first n bits."""
    reg = 0x1FF
    out = []
    for _ in range(n):
        b = ((reg >> 8) ^ (reg >> 4)) & 1
        out.append(reg & 1)
        reg = ((reg << 1) | b) & 0x1FF
    return np.array(out)
