"""Order-preserving key normalizer."""

KEY_UNSIGNED = 0
KEY_SIGNED = 1
KEY_FLOAT = 2
KEY_STRING = 3

MASK64 = (1 << 64) - 1
SIGN = 1 << 63
EXPONENT = 0x7FF << 52
FRACTION = (1 << 52) - 1
QUIET_NAN = 0x7FF8000000000000


def canonical_float(key):
    """Minus zero as plus zero and every NaN as the quiet NaN, so that equal keys share an image."""
    if key & EXPONENT == EXPONENT and key & FRACTION:
        return QUIET_NAN
    if key & ~SIGN & MASK64 == 0:
        return 0
    return key


def normalize(key, key_type):
    if not 0 <= key <= MASK64:
        raise ValueError(f"key {key:#x} is not a 64-bit value")

    if key_type == KEY_UNSIGNED:
        return key
    if key_type == KEY_SIGNED:
        return key ^ SIGN
    if key_type == KEY_FLOAT:
        key = canonical_float(key)
        if key & SIGN:
            return ~key & MASK64
        return key ^ SIGN
    if key_type == KEY_STRING:
        return int.from_bytes(key.to_bytes(8, "little"), "big")
    raise ValueError(f"unknown key type {key_type}")
