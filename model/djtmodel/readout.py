"""Accepts, derandomizer and readout lane records."""

from dataclasses import dataclass, field

from . import params as P


@dataclass
class Record:
    """One queued readout record."""
    crossing: int
    accept_number: int
    truncated: bool
    data_error: int
    timing_error: int
    bank: int
    waiting: int
    geo: int
    lane_payloads: list = field(default_factory=list)
    output_payloads: list = field(default_factory=list)
    trailer_count: int = 0

    @property
    def length(self):
        """Record length in frames."""
        return P.TRUNCATED_FRAMES if self.truncated else P.RECORD_FRAMES

    def header(self):
        """63-bit header payload."""
        return ((self.crossing & 0xFFF) | ((self.accept_number & 0xFFFFFF) << 12)
                | (self.length << 36) | (int(self.truncated) << 42) | (self.data_error << 43)
                | (self.timing_error << 44) | ((self.bank & 1) << 45)
                | ((min(self.waiting, 31) & 0x1F) << 46) | ((self.geo & 0x1F) << 51))

    def payload(self, index, truncated_count):
        """Plain payload of frame `index`, with the given truncation count in the trailer."""
        if index == 0:
            return self.header()
        if index == self.length - 1:
            return (self.crossing & 0xFFF) | ((truncated_count & 0xFFFF) << 12)
        if index <= P.LANES:
            return self.lane_payloads[index - 1]
        return self.output_payloads[index - 1 - P.LANES]


class Derandomizer:
    """Record queue in event time: accepts and readout frame slots in time order."""

    def __init__(self):
        self.queue = []
        self.current = None
        self.frame_index = 0
        self.truncated_count = 0

    def waiting(self):
        """Records queued or not yet fully built."""
        return len(self.queue) + (1 if self.current is not None else 0)

    def busy(self):
        """Busy level reached: 10 or more records waiting."""
        return self.waiting() >= P.BUSY_LEVEL

    def full_in_use(self):
        """Full records holding event data."""
        records = self.queue + ([self.current] if self.current is not None else [])
        return sum(1 for record in records if not record.truncated)

    def accept(self, record):
        """Queue a record for a taken accept; truncate when 16 full records are in use."""
        record.waiting = self.waiting()
        record.truncated = self.full_in_use() >= P.DERANDOMIZER_RECORDS
        if record.truncated:
            self.truncated_count += 1
        record.trailer_count = self.truncated_count
        self.queue.append(record)
        return record

    def next_frame(self):
        """(marker, payload, record, index) of the next readout frame, or None when idle."""
        if self.current is None:
            if not self.queue:
                return None
            self.current = self.queue.pop(0)
            self.frame_index = 0
        record, index = self.current, self.frame_index
        payload = record.payload(index, record.trailer_count)
        self.frame_index += 1
        if self.frame_index == record.length:
            self.current = None
        return int(index == 0), payload, record, index
