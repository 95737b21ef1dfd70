"""Fixed-point helpers shared by the reference model."""


def clamp(value, bits):
    """Saturate a signed integer to the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def narrow(value, shift, bits):
    """Add half, shift right arithmetically, then saturate."""
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return clamp(value, bits)


def to_signed(value, bits):
    """Read a two's complement field."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    """Write a two's complement field."""
    return value & ((1 << bits) - 1)


def pack_re(antenna0, antenna1):
    """Pack two complex 12-bit values as a 48-bit word (antenna 1 Q, I, antenna 0 Q, I)."""
    i0, q0 = antenna0
    i1, q1 = antenna1
    return (to_unsigned(i0, 12)
            | to_unsigned(q0, 12) << 12
            | to_unsigned(i1, 12) << 24
            | to_unsigned(q1, 12) << 36)


def unpack_re(word):
    """Unpack a 48-bit word into ((I0, Q0), (I1, Q1))."""
    return ((to_signed(word, 12), to_signed(word >> 12, 12)),
            (to_signed(word >> 24, 12), to_signed(word >> 36, 12)))
