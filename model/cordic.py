# Bit-exact model of the angle pipeline (pca_angle)

# Angles are doubled rotation angles in units of 90 / 2**20 degrees
RIGHT_ANGLE = 1 << 20

# atan(2**-i) in angle units, for iterations 0 to 17
ATAN = (
    524288, 309505, 163534, 83012, 41667, 20854, 10430, 5215, 2608,
    1304, 652, 326, 163, 81, 41, 20, 10, 5,
)

VECTOR_LAST = 16
X_UPDATE_LAST = 10
ROTATE_LAST = 17

# 2**22 divided by the gain of rotation iterations 0 to 17
ROTATE_START = 2547003

ONE = 0x8000


def angle(a_pp, a_qq, a_pq):
    if a_pq == 0:
        return ONE, 0, 0

    # magnitudes and the sign of the angle
    diff = a_qq - a_pp
    x = abs(diff)
    a = abs(a_pq)
    negative = (a_pq < 0) != (diff < 0)

    # vectoring iteration 0, then normalization to 20 bits
    x, y = x + 2 * a, 2 * a - x
    shift = 25 - x.bit_length()
    x = (x << shift) >> 5
    y = (y << shift) >> 5
    z = ATAN[0]

    # vectoring iterations 1 to 16
    for i in range(1, VECTOR_LAST + 1):
        step_x = y >> i
        step_y = x >> i
        if y >= 0:
            if i <= X_UPDATE_LAST:
                x += step_x
            y -= step_y
            z += ATAN[i]
        else:
            if i <= X_UPDATE_LAST:
                x -= step_x
            y += step_y
            z -= ATAN[i]

    # the doubled angle is limited to 0 to 90 degrees
    z = min(max(z, 0), RIGHT_ANGLE)

    # rotation by half the angle, which iteration 0 has taken to 45 degrees
    z -= RIGHT_ANGLE
    x = ROTATE_START
    y = ROTATE_START
    for i in range(1, ROTATE_LAST + 1):
        step_x = y >> i
        step_y = x >> i
        if z >= 0:
            x -= step_x
            y += step_y
            z -= 2 * ATAN[i]
        else:
            x += step_x
            y -= step_y
            z += 2 * ATAN[i]

    # Q1.15 with rounding, then the sine limited to 0 to the cosine
    cos_mag = (x + 64) >> 7
    sin_mag = (y + 64) >> 7
    sin_mag = min(max(sin_mag, 0), cos_mag)
    return cos_mag, sin_mag, int(negative and sin_mag != 0)
