import dataclasses

import numpy as np

from otuc import (
    BIP_POSITION, FAS, FRAME_BYTES, FRAME_WORDS, JC_BYTE, MFAS_FRAMES, MFAS_POSITION,
    OMFI_FRAMES, OMFI_POSITION, PAYLOAD_ROW_WORDS, PAYLOAD_WORDS, PSI_POSITION, ROW_WORDS, ROWS,
    SLICES, SLOTS, SLOTS_PER_SLICE, WORD_BYTES, bip8, frame_keystream, gmp_decisions, jc_crc,
    jc_fields, slot_index, slot_slice)

ALARM_FRAMES_RESET = 2584
FAS_ERRORS_TO_OOF = 5
LOCK_FRAMES = 2
UNLOCK_FRAMES = 5
DESKEW_ALARM = 254
CM_MAXIMUM = 952

RX_PERIOD = 1.176
CORE_PERIOD = 0.941
SLICE_LATENCY = 8


@dataclasses.dataclass
class FrameRecord:
    word: int
    mfas: int
    omfi: int
    overhead: np.ndarray
    bip_errors: int
    fas_errored: bool


@dataclasses.dataclass
class SliceOutput:
    words: np.ndarray
    fs: np.ndarray
    mfas0: np.ndarray
    omfi0: np.ndarray
    oof: np.ndarray
    bip: np.ndarray
    completes: np.ndarray
    lof: np.ndarray
    frames: list
    lom: list

    def arrivals(self, phase=0.0):
        times = phase + (self.completes + SLICE_LATENCY) * RX_PERIOD
        return np.ceil(times / CORE_PERIOD).astype(np.int64)


class Lock:
    def __init__(self, modulus):
        self.modulus = modulus
        self.clear()

    def clear(self):
        self.locked = False
        self.expected = None
        self.good = 0
        self.bad = 0

    def update(self, value):
        current = self.expected
        if current is not None and value == current:
            self.good += 1
            self.bad = 0
        else:
            self.bad += 1
            self.good = 0
        if not self.locked and self.good >= LOCK_FRAMES:
            self.locked = True
        if self.locked and self.bad >= UNLOCK_FRAMES:
            self.locked = False

        # a locked count runs on by itself, an unlocked one follows the byte
        self.expected = ((current if self.locked else value) + 1) % self.modulus
        return current


def find_frames(stream):
    raw = stream.tobytes()
    segments = []
    position = 0
    while True:
        found = raw.find(FAS, position)
        if found < 0 or found + FRAME_BYTES + len(FAS) > len(raw):
            segments.append(("oof", len(raw), None))
            return segments
        confirm = found + FRAME_BYTES
        if raw[confirm:confirm + len(FAS)] != FAS:
            position = confirm + 1
            continue

        segments.append(("oof", confirm, found))
        start = confirm
        errored = 0
        while start + len(FAS) <= len(raw):
            bad = raw[start:start + len(FAS)] != FAS
            errored = errored + 1 if bad else 0
            if errored == FAS_ERRORS_TO_OOF:
                break
            segments.append(("frame", start, bad))
            start += FRAME_BYTES
        if start + len(FAS) > len(raw):
            return segments
        position = start + len(FAS)


def receive_slice(rx_data, rx_valid, alarm_frames=ALARM_FRAMES_RESET):
    valid_cycles = np.nonzero(rx_valid)[0]
    stream = np.ascontiguousarray(rx_data[rx_valid]).reshape(-1)
    keystream = frame_keystream()

    pieces = []
    frames = []
    lom_states = []
    next_word = 0
    count = 0
    mfas_lock = Lock(MFAS_FRAMES)
    omfi_lock = Lock(OMFI_FRAMES)
    lom = False
    lom_count = 0
    run = []
    previous_omfi_mark = False

    for segment in find_frames(stream):
        if segment[0] == "oof":
            end_word = segment[1] // WORD_BYTES
            if end_word > next_word:
                length = end_word - next_word
                words = stream[next_word * WORD_BYTES:end_word * WORD_BYTES].reshape(length, WORD_BYTES)
                flags = np.zeros(length, dtype=bool)
                pieces.append((words, flags, flags, flags, np.ones(length, dtype=bool),
                               np.zeros(length, dtype=np.int8), valid_cycles[next_word:end_word]))
                count += length
            mfas_lock.clear()
            omfi_lock.clear()
            previous_omfi_mark = False
            # the frame in which the FAS was found counts for BIP-8
            found = segment[2]
            run = []
            if found is not None:
                run.append(bip8(stream[found:found + FRAME_BYTES] ^ keystream[:FRAME_BYTES]))
            continue

        start, fas_errored = segment[1], segment[2]
        length = min(FRAME_BYTES, len(stream) - start) // WORD_BYTES
        if length == 0:
            continue
        data = stream[start:start + length * WORD_BYTES] ^ keystream[:length * WORD_BYTES]
        words = data.reshape(length, WORD_BYTES)
        complete = length == FRAME_WORDS
        last_byte = start + np.arange(length) * WORD_BYTES + WORD_BYTES - 1
        next_word = (start + length * WORD_BYTES + WORD_BYTES - 1) // WORD_BYTES

        mfas = int(words[0, MFAS_POSITION[1]])
        mfas_expected = mfas_lock.update(mfas)
        omfi_mark = previous_omfi_mark
        overhead = np.zeros((ROWS, WORD_BYTES), dtype=np.uint8)
        rows = min(ROWS, (length + ROW_WORDS - 1) // ROW_WORDS)
        overhead[:rows] = words[:rows * ROW_WORDS:ROW_WORDS]
        omfi = int(overhead[OMFI_POSITION]) if complete else -1
        if complete:
            omfi_lock.update(omfi)
            previous_omfi_mark = omfi_lock.locked and omfi_lock.expected == 0
        else:
            previous_omfi_mark = False

        bip_errors = 0
        if len(run) >= 2 and run[-2] is not None:
            difference = run[-2] ^ int(words[0, BIP_POSITION[1]])
            bip_errors = bin(difference).count("1")
        run.append(bip8(data) if complete else None)

        if not mfas_lock.locked:
            lom_count = lom_count + 1 if not lom else 0
        else:
            lom_count = lom_count + 1 if lom else 0
        if lom_count >= alarm_frames:
            lom = not lom
            lom_count = 0
        lom_states.append(lom)

        flags = np.zeros(length, dtype=bool)
        fs = flags.copy()
        fs[0] = True
        mfas0 = flags.copy()
        mfas0[0] = mfas_lock.locked and mfas_expected == 0
        omfi0 = flags.copy()
        omfi0[0] = omfi_mark
        bip = np.zeros(length, dtype=np.int8)
        bip[0] = bip_errors
        pieces.append((words, fs, mfas0, omfi0, flags, bip, valid_cycles[last_byte // WORD_BYTES]))
        frames.append(FrameRecord(count, mfas, omfi, overhead, bip_errors, fas_errored))
        count += length

    if not pieces:
        empty = np.zeros(0, dtype=bool)
        pieces.append((np.zeros((0, WORD_BYTES), np.uint8), empty, empty, empty, empty, empty, empty))
    words, fs, mfas0, omfi0, oof, bip, completes = (np.concatenate(column) for column in zip(*pieces))
    return SliceOutput(words, fs.astype(bool), mfas0.astype(bool), omfi0.astype(bool), oof.astype(bool),
                       bip.astype(np.int8), completes.astype(np.int64), loss_of_frame(oof, alarm_frames),
                       frames, lom_states)


def loss_of_frame(oof, alarm_frames):
    limit = alarm_frames * FRAME_WORDS
    lof = np.zeros(len(oof), dtype=bool)
    state = False
    counter = 0
    edges = np.flatnonzero(np.diff(oof.astype(np.int8))) + 1
    for begin, end in zip(np.concatenate(([0], edges)), np.concatenate((edges, [len(oof)]))):
        if end <= begin:
            continue
        value = bool(oof[begin])
        if value == state:
            counter = 0
            lof[begin:end] = state
            continue
        need = limit - counter
        if end - begin >= need:
            lof[begin:begin + need - 1] = state
            state = value
            counter = 0
            lof[begin + need - 1:end] = state
        else:
            counter += end - begin
            lof[begin:end] = state
    return lof


@dataclasses.dataclass
class ClientState:
    cm: int = 0
    cm_valid: bool = False
    enabled: bool = False
    increment: int = 0
    decrement: int = 0
    pending_cm: int = 0
    jc_good: bool = False
    jc: list = dataclasses.field(default_factory=lambda: [0, 0, 0])


class Top:
    def __init__(self, slot_map, enable, num_clients=12, service=SLICES, dp_enable=True):
        self.slot_map = dict(slot_map)
        self.enable = set(enable)
        self.num_clients = num_clients
        self.service = service
        self.dp_enable = dp_enable
        self.clients = [ClientState() for _ in range(num_clients)]
        self.msi = [0] * SLOTS
        self.frame_mfas = [0] * SLICES
        self.bip_count = [0] * SLICES
        self.skew = [0] * SLICES
        self.alarms = {"deskew_overflow": 0, "realign": 0, "jc_crc": 0}
        self.output = {client: [] for client in range(num_clients)}
        self.lanes = []
        self.alignments = []
        self.read_cycles = 0
        self._new_alignment()

    def slot_client(self, slot):
        client, in_use = self.slot_map.get(slot, (0, False))
        return client if in_use and client < self.num_clients else None

    def first_slot(self, client):
        slots = [slot for slot in range(self.service * SLOTS_PER_SLICE) if self.slot_client(slot) == client]
        return min(slots, key=lambda slot: (slot_index(slot), slot_slice(slot))) if slots else None

    def active(self, client):
        state = self.clients[client]
        return self.aligned and state.enabled and state.cm_valid

    def _new_alignment(self):
        self.aligned = False
        self.records = [None] * SLICES
        self.omfi = None
        for state in self.clients:
            state.cm_valid = False
            state.jc_good = False

    def _lose(self):
        if self.aligned:
            self.alarms["realign"] += 1
        self._new_alignment()

    def set_service(self, service):
        if service != self.service:
            self.service = service
            self._lose()

    def run(self, outputs, phases=None, actions=None):
        phases = phases or [0.0] * len(outputs)
        actions = dict(actions or {})
        arrivals = [output.arrivals(phase) for output, phase in zip(outputs, phases)]
        self.sources = outputs
        written = [0] * SLICES
        self.read = [0] * SLICES
        first = min(int(arrival[0]) for arrival in arrivals if len(arrival))
        last = max(int(arrival[-1]) for arrival in arrivals if len(arrival))

        for cycle in range(first, last + 2):
            if cycle in actions:
                actions.pop(cycle)(self)
            slices = range(self.service)
            for s, arrival in enumerate(arrivals):
                while written[s] < len(arrival) and arrival[written[s]] <= cycle:
                    if s < self.service:
                        self._write(s, written[s], cycle)
                    written[s] += 1
            if not self.dp_enable:
                self._lose()
                continue

            if not self.aligned:
                self._try_align(written, cycle)
                continue

            fills = [written[s] - self.read[s] for s in slices]
            if min(fills) >= 1:
                self._read_cycle()
                fills = [written[s] - self.read[s] for s in slices]
            if self.aligned and max(fills) > DESKEW_ALARM:
                self.alarms["deskew_overflow"] += 1
                self._lose()

    def _write(self, slice_number, index, cycle):
        source = self.sources[slice_number]
        if source.oof[index]:
            if self.aligned or any(record is not None for record in self.records):
                self._lose()
            return
        if not self.aligned and self.records[slice_number] is None and source.mfas0[index]:
            self.records[slice_number] = index

    def _try_align(self, written, cycle):
        slices = range(self.service)
        for s in slices:
            record = self.records[s]
            if record is not None and written[s] - record > DESKEW_ALARM:
                self.alarms["deskew_overflow"] += 1
                self._new_alignment()
                return
        if any(self.records[s] is None for s in slices):
            return
        fills = [written[s] - self.records[s] for s in slices]
        self.aligned = True
        self.read = list(self.records[:self.service]) + [0] * (SLICES - self.service)
        self.skew = [fill - min(fills) for fill in fills] + [0] * (SLICES - self.service)
        self.position = 0
        self.alignments.append(cycle)

    def _read_cycle(self):
        slices = range(self.service)
        indexes = [self.read[s] for s in slices]
        sources = [self.sources[s] for s in slices]
        frame_starts = [bool(source.fs[index]) for source, index in zip(sources, indexes)]
        if any(frame_starts) != all(frame_starts) or all(frame_starts) != (self.position == 0):
            self._lose()
            return
        for s in slices:
            self.read[s] += 1
        self.read_cycles += 1
        position = self.position
        self.position = (position + 1) % FRAME_WORDS
        row, column = divmod(position, ROW_WORDS)

        if position == 0:
            if sources[0].omfi0[indexes[0]]:
                self._multiframe_start()
            elif self.omfi is not None:
                self.omfi = (self.omfi + 1) % OMFI_FRAMES
            for s in slices:
                self.bip_count[s] = min(self.bip_count[s] + int(sources[s].bip[indexes[s]]), 0xFFFFFFFF)

        if column == 0:
            for s in slices:
                self._overhead(s, row, sources[s].words[indexes[s]])
            return
        if self.omfi is None:
            return

        payload = self.omfi * PAYLOAD_WORDS + row * PAYLOAD_ROW_WORDS + column - 1
        round_number, slot = divmod(payload, SLOTS_PER_SLICE)
        lane = 0
        for s in slices:
            client = self.slot_client(s * SLOTS_PER_SLICE + slot)
            if client is None or not self.active(client):
                continue
            if not gmp_decisions(self.clients[client].cm)[round_number]:
                continue
            self.output[client].append((s, indexes[s]))
            self.lanes.append((self.read_cycles, lane, client))
            lane += 1

    def _overhead(self, slice_number, row, word):
        if row == 0:
            self.frame_mfas[slice_number] = int(word[MFAS_POSITION[1]])
        if row == ROWS - 1:
            mfas = self.frame_mfas[slice_number]
            if 2 <= mfas < 2 + SLOTS_PER_SLICE:
                self.msi[slice_number * SLOTS_PER_SLICE + mfas - 2] = int(word[PSI_POSITION[1]])
        if row >= 3 or self.omfi is None:
            return

        slot = slice_number * SLOTS_PER_SLICE + self.omfi
        client = self.slot_client(slot)
        if client is None or self.first_slot(client) != slot:
            return
        state = self.clients[client]
        state.jc[row] = int(word[JC_BYTE])
        if row < 2:
            return
        jc1, jc2, jc3 = state.jc
        cm, increment, decrement = jc_fields(jc1, jc2)
        if jc_crc(jc1, jc2) != jc3 or cm > CM_MAXIMUM:
            self.alarms["jc_crc"] += 1
            return
        state.pending_cm = cm
        state.increment = increment
        state.decrement = decrement
        state.jc_good = True

    def _multiframe_start(self):
        for number, state in enumerate(self.clients):
            if state.jc_good:
                state.cm = state.pending_cm
                state.cm_valid = True
            state.jc_good = False
            state.enabled = number in self.enable
        self.omfi = 0

    def client_stream(self, client):
        entries = self.output[client]
        if not entries:
            return np.zeros(0, dtype=np.uint8)
        data = np.empty((len(entries), WORD_BYTES), dtype=np.uint8)
        for number, (s, index) in enumerate(entries):
            data[number] = self.sources[s].words[index]
        return data.reshape(-1)

    def client_status(self, client):
        state = self.clients[client]
        return (state.cm | state.cm_valid << 16 | self.active(client) << 17
                | state.increment << 18 | state.decrement << 19)
