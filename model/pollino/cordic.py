import math

ANGLES = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]
ROTATION_X0 = 9949


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def vectoring(x, y):
    # returns (k * magnitude, angle) with the angle in binary units
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
    return x, z & 0xFFFF


def rotation(angle):
    # returns (cos, sin) in Q1.14
    angle &= 0xFFFF
    x = ROTATION_X0
    y = 0
    z = to_signed(angle, 16)
    if (angle >> 14) in (1, 2):
        x = -ROTATION_X0
        z = to_signed(angle - 32768, 16)
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
    return x, y
