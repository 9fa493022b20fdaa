# Gold sequence
import numpy as np

GOLD_OFFSET = 1600
STATE_BITS = 31
STATE_MASK = (1 << STATE_BITS) - 1


def gold_serial(c_init, length):
    # run both registers bit by bit
    total = GOLD_OFFSET + length
    x1 = [1] + [0] * (STATE_BITS - 1)
    x2 = [(c_init >> i) & 1 for i in range(STATE_BITS)]
    for n in range(total - STATE_BITS):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


def x1_step(state):
    feedback = ((state >> 3) ^ state) & 1
    return (state >> 1) | (feedback << (STATE_BITS - 1))


def x2_step(state):
    feedback = ((state >> 3) ^ (state >> 2) ^ (state >> 1) ^ state) & 1
    return (state >> 1) | (feedback << (STATE_BITS - 1))


def step_matrix(step):
    # a matrix is the list of its column images
    return [step(1 << i) for i in range(STATE_BITS)]


def matrix_apply(matrix, state):
    result = 0
    for i in range(STATE_BITS):
        if (state >> i) & 1:
            result ^= matrix[i]
    return result


def matrix_product(left, right):
    return [matrix_apply(left, column) for column in right]


def matrix_power(matrix, exponent):
    result = [1 << i for i in range(STATE_BITS)]
    base = matrix
    while exponent:
        if exponent & 1:
            result = matrix_product(base, result)
        base = matrix_product(base, base)
        exponent >>= 1
    return result


X1_JUMP = matrix_power(step_matrix(x1_step), GOLD_OFFSET)
X2_JUMP = matrix_power(step_matrix(x2_step), GOLD_OFFSET)
X1_START = matrix_apply(X1_JUMP, 1)


def gold_bits(c_inits, length):
    """Return c(0..length-1) for every c_init, one row each, by the 1600-step jump."""
    seeds = np.asarray(c_inits, dtype=np.uint64).reshape(-1)

    # jump x2 of every seed
    state2 = np.zeros_like(seeds)
    for i in range(STATE_BITS):
        bit = (seeds >> np.uint64(i)) & np.uint64(1)
        state2 ^= bit * np.uint64(X2_JUMP[i])

    # step both registers from the jumped states
    bits = np.zeros((seeds.size, length), dtype=np.uint8)
    state1 = X1_START
    one = np.uint64(1)
    top = np.uint64(STATE_BITS - 1)
    for n in range(length):
        bits[:, n] = ((state2 & one) ^ np.uint64(state1 & 1)).astype(np.uint8)
        state1 = x1_step(state1)
        feedback = ((state2 >> np.uint64(3)) ^ (state2 >> np.uint64(2)) ^ (state2 >> one) ^ state2) & one
        state2 = (state2 >> one) | (feedback << top)
    return bits
