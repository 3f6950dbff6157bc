"""Lane frames: marker, whitening, CRC and the lane bit map."""

from . import params as P

_REVERSE = [int(f"{value:08b}"[::-1], 2) for value in range(256)]


def _crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc8(line, nbits=64):
    """CRC-8 (0x07, seed 0xFF) of line bits 0..nbits-1, bit 0 sent first."""
    crc = 0xFF
    for index in range(nbits // 8):
        byte = _REVERSE[(line >> (8 * index)) & 0xFF]
        crc = _CRC_TABLE[crc ^ byte]
    return crc


def crc8_bitwise(bits):
    """Reference CRC-8 over a list of bits in line order."""
    crc = 0xFF
    for bit in bits:
        feedback = (crc >> 7) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def whitening_bits(steps):
    """First `steps` outputs of the 15-bit whitening register loaded with ones."""
    state = 0x7FFF
    out = []
    for _ in range(steps):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        out.append(bit)
    return out


def _whitening_masks():
    bits = whitening_bits(64 * P.EVENTS_PER_ORBIT)
    masks = []
    for event in range(P.EVENTS_PER_ORBIT):
        mask = 0
        for j in range(1, 64):
            mask |= bits[64 * event + j] << j
        masks.append(mask)
    return masks


WHITENING_MASKS = _whitening_masks()
PAYLOAD_MASK = (1 << P.PAYLOAD_BITS) - 1


def build_frame(payload, event, marker):
    """72-bit line frame (bit j is line bit j) for a plain 63-bit payload."""
    line = (int(bool(marker)) | ((payload & PAYLOAD_MASK) << 1)) ^ WHITENING_MASKS[event % P.EVENTS_PER_ORBIT]
    crc = crc8(line)
    return line | (_REVERSE[crc] << 64)


def check_frame(frame):
    """True when the CRC bits of a 72-bit frame match line bits 0..63."""
    return _REVERSE[crc8(frame & ((1 << 64) - 1))] == (frame >> 64) & 0xFF


def open_frame(frame, event):
    """(marker, plain payload) of a frame of the given event."""
    line = frame ^ WHITENING_MASKS[event % P.EVENTS_PER_ORBIT]
    return line & 1, (line >> 1) & PAYLOAD_MASK


def frame_nibbles(frame):
    """The 18 nibbles of a frame, earliest bit in nibble bit 0."""
    return [(frame >> (4 * k)) & 0xF for k in range(P.NIBBLES)]


# Lane bit map

def stream_position(s):
    """(lane within side, payload bit) of side stream bit s."""
    if s < 48:
        return s // 3, s % 3
    t = s - 48
    return (t % 64) // 4, 3 + 4 * (t // 64) + (t % 4)


def stream_nibble(s):
    """Frame nibble in which side stream bit s arrives."""
    return (stream_position(s)[1] + 1) // 4


def stream_tower(s):
    """(row, column within the side half, tower bit) of side stream bit s."""
    return s // 84, (s % 84) // 28, s % 28


STREAM_MAP = [stream_position(s) for s in range(P.SIDE_STREAM_BITS)]


def region_to_lane_payloads(towers):
    """32 plain lane payloads from towers[r][c] (28-bit words)."""
    payloads = [0] * P.LANES
    for side in range(2):
        stream = 0
        for row in range(P.ROWS):
            for column in range(3):
                stream |= towers[row][3 * side + column] << (84 * row + 28 * column)
        base = P.LANES_PER_SIDE * side
        for s in range(0, 48, 3):
            payloads[base + s // 3] |= (stream >> s) & 0x7
        for t in range(0, P.SIDE_STREAM_BITS - 48, 4):
            lane = (t % 64) // 4
            payloads[base + lane] |= ((stream >> (48 + t)) & 0xF) << (3 + 4 * (t // 64))
    return payloads


def lane_payloads_to_region(payloads):
    """towers[r][c] from 32 plain lane payloads."""
    towers = [[0] * P.COLUMNS for _ in range(P.ROWS)]
    for side in range(2):
        base = P.LANES_PER_SIDE * side
        stream = 0
        for s in range(0, 48, 3):
            stream |= (payloads[base + s // 3] & 0x7) << s
        for t in range(0, P.SIDE_STREAM_BITS - 48, 4):
            lane = (t % 64) // 4
            stream |= ((payloads[base + lane] >> (3 + 4 * (t // 64))) & 0xF) << (48 + t)
        for row in range(P.ROWS):
            for column in range(3):
                towers[row][3 * side + column] = (stream >> (84 * row + 28 * column)) & 0xFFFFFFF
    return towers


def lane_bits_of_towers(lane):
    """Set of (row, column, tower bit) carried by a lane."""
    side, local = divmod(lane, P.LANES_PER_SIDE)
    out = set()
    for s, (lane_in_side, _) in enumerate(STREAM_MAP):
        if lane_in_side == local:
            row, column, bit = stream_tower(s)
            out.add((row, 3 * side + column, bit))
    return out
