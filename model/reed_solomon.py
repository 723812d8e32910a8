# RS(33,17) over GF(256)

PRIMITIVE = 0x11D
INFO_BYTES = 17
CODE_BYTES = 33
PARITY_BYTES = CODE_BYTES - INFO_BYTES
CORRECTABLE = PARITY_BYTES // 2

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def multiply(x, y):
    if x == 0 or y == 0:
        return 0
    return EXP[LOG[x] + LOG[y]]


def divide(x, y):
    if y == 0:
        raise ZeroDivisionError("GF(256) division by zero")
    if x == 0:
        return 0
    return EXP[(LOG[x] - LOG[y]) % 255]


def power(exponent):
    return EXP[exponent % 255]


def poly_multiply(p, q):
    # Coefficients are highest power first
    result = [0] * (len(p) + len(q) - 1)
    for i, x in enumerate(p):
        for j, y in enumerate(q):
            result[i + j] ^= multiply(x, y)
    return result


def poly_evaluate(p, x):
    # Horner, highest power first
    result = 0
    for coefficient in p:
        result = multiply(result, x) ^ coefficient
    return result


def generator():
    g = [1]
    for i in range(1, PARITY_BYTES + 1):
        g = poly_multiply(g, [1, power(i)])
    return g


GENERATOR = generator()


def encode(info):
    info = [int(b) & 0xFF for b in info]
    if len(info) != INFO_BYTES:
        raise ValueError("RS(33,17) needs 17 information bytes")

    # Divide info * x^16 by g(x)
    remainder = info + [0] * PARITY_BYTES
    for i in range(INFO_BYTES):
        factor = remainder[i]
        if factor:
            for j in range(1, len(GENERATOR)):
                remainder[i + j] ^= multiply(GENERATOR[j], factor)
    return info + remainder[INFO_BYTES:]


def syndromes(received):
    return [poly_evaluate(received, power(j)) for j in range(1, PARITY_BYTES + 1)]


def berlekamp_massey(syndrome):
    # Locator coefficients lowest power first
    locator = [1] + [0] * PARITY_BYTES
    previous = [1] + [0] * PARITY_BYTES
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(PARITY_BYTES):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            discrepancy ^= multiply(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = divide(discrepancy, previous_discrepancy)
        update = locator[:]
        for i in range(PARITY_BYTES + 1 - shift):
            update[i + shift] ^= multiply(scale, previous[i])
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = update
    degree = max([i for i, c in enumerate(locator) if c] + [0])
    return locator[:degree + 1], length


def evaluate_low_first(p, x):
    result = 0
    for coefficient in reversed(p):
        result = multiply(result, x) ^ coefficient
    return result


def decode(received):
    """Return (info bytes, corrected count, uncorrectable)."""
    received = [int(b) & 0xFF for b in received]
    syndrome = syndromes(received)
    if not any(syndrome):
        return received[:INFO_BYTES], 0, False

    locator, _ = berlekamp_massey(syndrome)
    degree = len(locator) - 1
    if degree > CORRECTABLE:
        return received[:INFO_BYTES], 0, True

    # Chien search over the 33 positions, position i has locator X = alpha^(32-i)
    positions = [i for i in range(CODE_BYTES)
                 if evaluate_low_first(locator, power(-(CODE_BYTES - 1 - i))) == 0]
    if len(positions) != degree:
        return received[:INFO_BYTES], 0, True

    # Forney with first consecutive root alpha^1
    omega = [0] * PARITY_BYTES
    for i in range(PARITY_BYTES):
        for j in range(min(i, degree) + 1):
            omega[i] ^= multiply(syndrome[i - j], locator[j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, degree + 1)]
    corrected = received[:]
    for i in positions:
        inverse = power(-(CODE_BYTES - 1 - i))
        magnitude = divide(evaluate_low_first(omega, inverse), evaluate_low_first(derivative, inverse))
        corrected[i] ^= magnitude
    return corrected[:INFO_BYTES], degree, False
