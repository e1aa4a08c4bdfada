#!/usr/bin/env python3
# Pupuke-DBF window schedule model

import argparse
import collections
import sys

READ_TO_WRITE_CYCLES = 13
BANKS = 8
SLOTS = 5
SLOT_WORDS = 12
SETS = 8
COPIES = 2 * SETS

# Stage of the window pipeline at which a window releases its dependants
DEPENDENCY_STAGE = 11
# Stage at which the write-back has reached the bank
WRITE_STAGE = READ_TO_WRITE_CYCLES
PIPE_STAGES = WRITE_STAGE + 2

LUMA = 0
CB = 1
CR = 2


class Geometry:
    """Consecutive pictures of one size; y counts CTU rows over all pictures."""

    def __init__(self, width8, height8, pictures=1):
        self.width8 = width8
        self.height8 = height8
        self.pictures = pictures
        self.stripes = (width8 + 1) // 2
        self.ctu_rows = (height8 + 15) // 16
        self.rows = self.ctu_rows * pictures

    def local(self, y):
        return y % self.ctu_rows

    def rows_luma(self, y):
        return min(32, 2 * (self.height8 - 16 * self.local(y)))

    def rows_chroma(self, y):
        return min(16, self.height8 - 16 * self.local(y))

    def half_sequence(self, y, h):
        """Half-stripe number inside its picture, which gives the slot."""
        return self.local(y) * self.width8 + h

    def global_half(self, y, h):
        return y * self.width8 + h

    def stripe_sequence(self, y, k):
        return y * self.stripes + k

    def ctus(self):
        return self.rows * ((self.stripes + 7) // 8)


def block_location(geometry, block):
    y, h, component, lc, gy = block
    if component == LUMA:
        gx = 2 * h + lc
    else:
        gx = h
    bank = (gx + gy + (4 if component == CR else 0)) % BANKS
    if gy < 0:
        address = 60 + 2 * (h % 2) + (0 if component == LUMA else 1)
    else:
        slot = geometry.half_sequence(y, h) % SLOTS
        if component == LUMA:
            address = SLOT_WORDS * slot + 4 * lc + gy // 8
        else:
            address = SLOT_WORDS * slot + 8 + 2 * (component - 1) + gy // 8
    return bank, address


def window_blocks(geometry, window):
    """Logical blocks of a window in window order, None where absent."""
    kind = window["kind"]
    y = window["y"]
    k = window["k"]
    w8 = geometry.width8
    rows_luma = geometry.rows_luma(y)
    rows_chroma = geometry.rows_chroma(y)

    def half_ok(h):
        return 0 <= h < w8

    blocks = []
    if kind == "v_luma":
        gy = window["row"]
        for m in range(6):
            h = 2 * k - 1 + m // 2
            blocks.append((y, h, LUMA, m % 2, gy) if half_ok(h) else None)
    elif kind == "v_chroma":
        gy = window["row"]
        for component in (CB, CR):
            for side in range(2):
                h = 2 * k - 1 + side
                blocks.append((y, h, component, 0, gy) if half_ok(h) else None)
    elif kind == "h_luma":
        c = window["column"]
        h = 2 * k - 1 + c // 2
        for m in range(6):
            gy = 4 * window["j"] - 2 + m
            present = half_ok(h) and (0 <= gy < rows_luma or (gy == -1 and geometry.local(y) > 0))
            blocks.append((y, h, LUMA, c % 2, gy) if present else None)
    else:
        component = window["component"]
        h = 2 * k - 1 + window["side"]
        for m in range(4):
            gy = 4 * window["j"] - 1 + m
            present = half_ok(h) and (0 <= gy < rows_chroma or (gy == -1 and geometry.local(y) > 0))
            blocks.append((y, h, component, 0, gy) if present else None)
    return blocks


def enumerate_windows(geometry):
    """Every window of the picture, from the geometry alone."""
    g = geometry
    windows = []
    for y in range(g.rows):
        rows_luma = g.rows_luma(y)
        rows_chroma = g.rows_chroma(y)
        for k in range(g.stripes):
            for gy in range(rows_luma):
                if k > 0 or 2 * k + 1 < g.width8:
                    windows.append({"kind": "v_luma", "y": y, "k": k, "row": gy})
            for r in range(rows_chroma):
                if k > 0:
                    windows.append({"kind": "v_chroma", "y": y, "k": k, "row": r})
        for k in range(g.stripes + 1):
            for c in range(4):
                h = 2 * k - 1 + c // 2
                if not 0 <= h < g.width8:
                    continue
                for j in range(8):
                    top = (j > 0 or g.local(y) > 0) and 4 * j < rows_luma
                    bottom = 4 * j + 2 < rows_luma
                    if top or bottom:
                        windows.append({"kind": "h_luma", "y": y, "k": k, "column": c, "j": j})
            for component in (CB, CR):
                for side in range(2):
                    h = 2 * k - 1 + side
                    if not 0 <= h < g.width8:
                        continue
                    for j in range(4):
                        top = (j > 0 or g.local(y) > 0) and 4 * j < rows_chroma
                        bottom = 4 * j + 2 < rows_chroma
                        if top or bottom:
                            windows.append({"kind": "h_chroma", "y": y, "k": k, "component": component,
                                            "side": side, "j": j})
    return windows


# A word read from a parameter macro, with the stripe and index that it was sent with
ParamWord = collections.namedtuple("ParamWord", "value stripe index vertical")
NO_WORD = ParamWord(0, None, None, True)


def parameter_word(stripe, index, set_ids):
    """Deterministic parameter word for stripe sequence and index."""
    value = (stripe * 0x9E3779B1 + index * 0x85EBCA77 + 0x1234567) & 0xFFFFFFFF
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & 0xFFFFFFFF
    value ^= value >> 16
    set_id = set_ids[(stripe * 64 + index) % len(set_ids)]
    return (set_id << 30) | (value & 0x3FFFFFFF)


def lower_half(word):
    """True when the q0 samples of the word's edges lie in rows 64 to 127 of the CTU row."""
    if word.vertical:
        return word.index % 32 >= 16
    return word.index % 8 >= 4


def word_set(word):
    return 4 * int(lower_half(word)) + (word.value >> 30)


def random_values(state, count):
    values = []
    for _ in range(count):
        state = (state * 6364136223846793005 + 1442695040888963407) & (2 ** 64 - 1)
        values.append(state >> 33)
    return values


class Binding:
    """The copy of every set that each stripe is bound to, and the cycle at which each copy arrives."""

    def __init__(self, seed, delays):
        self.seed = seed
        self.delays = delays

    def stripe_copies(self, stripe):
        value = ((stripe + 1) * 0x9E3779B1 + self.seed * 0x7F4A7C15) & 0xFFFFFFFF
        value ^= value >> 15
        value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
        value ^= value >> 12
        return [(value >> (3 * number + 5)) & 1 for number in range(SETS)]

    def copy(self, word):
        number = word_set(word)
        return 2 * number + self.stripe_copies(word.stripe)[number]

    def valid(self, cycle):
        return [cycle >= delay for delay in self.delays]


def make_sets(seed):
    """Sixteen slice copies whose offsets differ in every component; copies 4 and 13 disable deblocking."""
    values = random_values(seed * 2654435761 + 12345, 6)
    sets = []
    for copy in range(COPIES):
        beta = [(values[component] + 7 * copy) % 32 for component in range(3)]
        tc = [(values[3 + component] + 11 * copy) % 32 for component in range(3)]
        sets.append({"disable": copy in (4, 13), "beta": beta, "tc": tc})
    return sets


def make_picture(seed, vvc, width8, height8):
    values = random_values(seed * 40503 + 977, 3)
    ladf = ((values[0] << 46) ^ (values[1] << 15) ^ values[2]) & (2 ** 78 - 1)
    return {"vvc": vvc, "ladf": ladf, "width8": width8, "height8": height8, "ls_base": 0x2A5A5}


def pack_slice(settings):
    value = int(settings["disable"])
    for group in (settings["beta"], settings["tc"]):
        packed = 0
        for component in (2, 1, 0):
            packed = (packed << 5) | group[component]
        value = (value << 15) | packed
    return value


def pack_picture(picture):
    value = picture["vvc"]
    value = (value << 78) | picture["ladf"]
    value = (value << 11) | picture["width8"]
    value = (value << 11) | picture["height8"]
    value = (value << 18) | picture["ls_base"]
    return value


def segment_fields(window, segment, copy, sets, picture):
    """Packed segment_t without its lines, with the slice fields of the given copy."""
    word = window["words"][segment].value
    settings = sets[copy]
    vvc = picture["vvc"]
    field0 = word & 0x7FFF
    field1 = (word >> 15) & 0x7FFF
    chroma = not window["luma"]
    if chroma:
        field_a, field_b = field0, field1
    else:
        field_a = field_b = field1 if segment else field0
    if not chroma or not vvc:
        component = LUMA
    elif window["vertical"]:
        component = CR if segment else CB
    else:
        component = window["component"]
    enable = window["segments"][segment] and not settings["disable"]
    value = int(chroma)
    value = (value << 1) | vvc
    value = (value << 1) | int(enable)
    value = (value << 15) | field_a
    value = (value << 15) | field_b
    value = (value << 5) | settings["beta"][component]
    value = (value << 5) | settings["tc"][component]
    value = (value << 78) | picture["ladf"]
    return value


def add_mod5(value, step):
    return (value + step) % SLOTS


class Scheduler:
    """Register-transfer model of dbf_stripe_scheduler."""

    def __init__(self, geometry, lanes, binding):
        self.g = geometry
        self.lanes = lanes
        self.binding = binding
        self.even = True
        # A held word sees its copy arrive one cycle late, and a word in its return cycle two cycles late
        self.region_ok_valid = [False] * COPIES
        self.fifo_ok = []
        self.stripe_count = 0
        self.param_count = 0
        self.above_count = 0
        self.v_ahead = 0
        self.lane_pointer = 0
        self.pipe = [None] * PIPE_STAGES

        # vertical engine
        self.v_active = False
        self.v_index = 0
        self.v_selected_all = False
        self.v_inflight = 0
        self.v_luma_written = 0
        self.v_chroma_written = 0
        self.v_pass = None
        self.v_position = None
        self.v_prefetch = 0
        self.v_prefetch_word = 0
        self.v_fifo = collections.deque()
        self.v_read = None
        self.v_read_return = False

        # horizontal engine
        self.h_active = False
        self.h_pass = None
        self.h_position = None
        self.round_robin = 0
        self.columns = [self.new_column(x) for x in range(8)]
        self.h_read = None
        self.h_read_return = None

        # registered pulses
        self.pending_half_final = 0
        self.half_final = False
        self.ctu_retired = False
        self.vertical_release = False
        self.horizontal_release = False

    @staticmethod
    def new_column(x):
        return {"index": x, "j": 0, "busy": False, "words": [NO_WORD, NO_WORD], "copies": [0, 0], "fresh": [False, False],
                "ok": [False, False], "valid": [False, False], "requested": 0}

    # positions
    def start_position(self, y=0):
        return {
            "kmod8": 0,
            "first": True,
            "flush": False,
            "width_left": self.g.width8,
            "height_left": self.g.height8,
            "slot": 0,
            "region": 0,
            "above": False,
            "y": y,
            "k": 0,
        }

    def next_v_position(self, p):
        n = dict(p)
        if p["width_left"] > 2:
            n["kmod8"] = (p["kmod8"] + 1) % 8
            n["first"] = False
            n["width_left"] = p["width_left"] - 2
            n["slot"] = add_mod5(p["slot"], 2)
            n["region"] = (p["region"] + 1) % 4
            n["k"] = p["k"] + 1
        elif p["height_left"] > 16:
            n["kmod8"] = 0
            n["first"] = True
            n["width_left"] = self.g.width8
            n["height_left"] = p["height_left"] - 16
            n["slot"] = add_mod5(p["slot"], p["width_left"])
            n["region"] = (p["region"] + 1) % 4
            n["above"] = True
            n["y"] = p["y"] + 1
            n["k"] = 0
        else:
            n = None
        return n

    def next_h_position(self, p):
        n = dict(p)
        if not p["flush"]:
            n["kmod8"] = (p["kmod8"] + 1) % 8
            n["first"] = False
            n["flush"] = p["width_left"] <= 2
            n["width_left"] = p["width_left"] - 2
            n["slot"] = add_mod5(p["slot"], 2)
            n["region"] = (p["region"] + 1) % 4
            n["k"] = p["k"] + 1
        elif p["height_left"] > 16:
            n["kmod8"] = 0
            n["first"] = True
            n["flush"] = False
            n["width_left"] = self.g.width8
            n["height_left"] = p["height_left"] - 16
            n["slot"] = add_mod5(p["slot"], p["width_left"])
            n["above"] = True
            n["y"] = p["y"] + 1
            n["k"] = 0
        else:
            n = None
        return n

    # vertical windows
    def v_window(self, index):
        """Return (exists, beyond, descriptor) for vertical window index."""
        p = self.v_pass
        r = index // 3
        t = index % 3
        if index >= 48 or r >= p["rows_chroma"]:
            return False, True, None
        luma = t < 2
        if luma:
            exists = (not p["first"]) or p["right"]
        else:
            exists = not p["first"]
        return exists, False, {"luma": luma, "row": 2 * r + t if luma else r}

    def v_words(self, descriptor):
        return 1 if descriptor["luma"] else 2

    def v_word_address(self, descriptor, word):
        base = 64 * self.v_pass["region"]
        if descriptor["luma"]:
            return base + descriptor["row"]
        return base + 32 + 2 * descriptor["row"] + word

    # horizontal windows
    def h_column_info(self, x):
        p = self.h_pass
        luma = x < 4
        if luma:
            left = x < 2
            component = LUMA
        else:
            left = (x - 4) % 2 == 0
            component = CB if x < 6 else CR
        return luma, left, component

    def h_window(self, x, j):
        """Return (exists, descriptor) for window j of column x."""
        p = self.h_pass
        luma, left, component = self.h_column_info(x)
        half = p["left"] if left else p["right"]
        count = 8 if luma else 4
        rows = p["rows_luma"] if luma else p["rows_chroma"]
        if j >= count or not half:
            return False, None
        top = (j > 0 or p["above"]) and 4 * j < rows
        bottom = 4 * j + 2 < rows
        if not (top or bottom):
            return False, None
        return True, {"luma": luma, "left": left, "component": component, "top": top, "bottom": bottom, "rows": rows}

    def h_word_address(self, x, j, word):
        p = self.h_pass
        luma, left, component = self.h_column_info(x)
        sequence = (p["region"] - 1) % 4 if left else p["region"]
        if luma:
            block_column = x + 2 if left else x - 2
            return 64 * sequence + block_column * 8 + j
        block_column = 1 if left else 0
        return 64 * sequence + 32 + 16 * (component == CR) + 8 * block_column + 2 * j + word

    def h_need(self, x, j):
        p = self.h_pass
        luma, left, component = self.h_column_info(x)
        if luma:
            if p["vluma_none"]:
                return True, 0
            return True, min(4 * j + 4, p["rows_luma"])
        if p["vchroma_none"]:
            return False, 0
        return False, min(4 * j + 3, p["rows_chroma"])

    # one cycle
    def outputs(self):
        issue = self.pipe[1]
        write = self.pipe[WRITE_STAGE + 1]
        return {
            "read": issue["banks"] if issue and issue["type"] == "window" else {},
            "write": write["banks"] if write and write["type"] == "window" else {},
            "issue": issue if issue and issue["type"] == "window" else None,
            "param_read_v": self.v_read,
            "param_read_h": self.h_read[1] if self.h_read else None,
            "half_final": self.half_final,
            "ctu_retired": self.ctu_retired,
            "vertical_words_release": self.vertical_release,
            "horizontal_words_release": self.horizontal_release,
        }

    def step(self, cycle, stripe_written, param_stripe_written, above_written, copy_valid, data_v, data_h):
        g = self.g
        selected = None

        # capture parameter words with the copy that each is bound to
        new_fifo = collections.deque(dict(entry, fresh=False) for entry in self.v_fifo)
        if self.v_read_return:
            new_fifo.append({"word": data_v, "copy": self.binding.copy(data_v), "fresh": True})
        column_words = []
        if self.h_read_return is not None:
            column_words.append((self.h_read_return, data_h))

        # retire windows at the dependency stage
        retire = self.pipe[DEPENDENCY_STAGE + 1]
        retire_v_luma = 0
        retire_v_chroma = 0
        retire_column = None
        if retire and retire["type"] == "window":
            if retire["vertical"]:
                if retire["luma"]:
                    retire_v_luma = 1
                else:
                    retire_v_chroma = 1
            else:
                retire_column = retire["column"]

        # report passes whose windows have all been written
        final = self.pipe[WRITE_STAGE + 1]
        add_half_final = 0
        new_ctu_retired = False
        new_horizontal_release = False
        if final and final["type"] == "h_end":
            add_half_final = final["halves"]
            new_ctu_retired = final["ctu"]
            new_horizontal_release = final["release"]

        new_v_ahead = self.v_ahead
        new_above_count = self.above_count + (1 if above_written else 0)
        new_stripe_count = self.stripe_count + (1 if stripe_written else 0)
        new_param_count = self.param_count + (1 if param_stripe_written else 0)
        new_vertical_release = False

        # vertical engine state
        v_active = self.v_active
        v_index = self.v_index
        v_selected_all = self.v_selected_all
        v_inflight = self.v_inflight - retire_v_luma - retire_v_chroma
        v_luma_written = self.v_luma_written + retire_v_luma
        v_chroma_written = self.v_chroma_written + retire_v_chroma
        v_pass = self.v_pass
        v_position = self.v_position
        v_prefetch = self.v_prefetch
        v_prefetch_word = self.v_prefetch_word
        new_v_read = None

        # horizontal engine state
        h_active = self.h_active
        h_pass = self.h_pass
        h_position = self.h_position
        columns = [dict(c, words=list(c["words"]), copies=list(c["copies"]), fresh=[False, False], ok=list(c["ok"]),
                        valid=list(c["valid"])) for c in self.columns]
        if retire_column is not None:
            columns[retire_column]["busy"] = False
        for (x, word), data in column_words:
            columns[x]["words"][word] = data
            columns[x]["copies"][word] = self.binding.copy(data)
            columns[x]["fresh"][word] = True
            columns[x]["valid"][word] = True
        new_h_read = None
        round_robin = self.round_robin
        lane_pointer = self.lane_pointer

        if self.v_position is None:
            v_position = self.start_position()
        if self.h_position is None:
            h_position = self.start_position()

        # select a window on even cycles
        if self.even:
            candidate = None
            if self.h_active:
                for offset in range(8):
                    x = (self.round_robin + offset) % 8
                    if self.h_ready(self.columns[x]):
                        candidate = x
                        break
            if candidate is not None:
                selected = self.h_select(candidate, cycle)
                c = columns[candidate]
                c["j"] += 1
                c["busy"] = True
                c["valid"] = [False, False]
                c["requested"] = 0
                round_robin = (candidate + 1) % 8
            elif self.v_ready():
                exists, beyond, descriptor = self.v_window(self.v_index)
                count = self.v_words(descriptor)
                words = [self.v_fifo[i] for i in range(count)]
                for _ in range(count):
                    new_fifo.popleft()
                selected = self.v_select(descriptor, words, cycle)
                v_inflight += 1
                v_index = self.v_index + 1
                if v_index >= 48:
                    v_selected_all = True
            if selected is not None:
                selected["lanes"] = self.lane_pointer
                lane_pointer = (self.lane_pointer + 2) % self.lanes

        # step over absent vertical windows
        vertical_now = selected is not None and selected["vertical"]
        if self.v_active and not self.v_selected_all and not vertical_now:
            exists, beyond, descriptor = self.v_window(self.v_index)
            if beyond:
                v_selected_all = True
            elif not exists:
                v_index = self.v_index + 1

        # complete the vertical pass
        if self.v_active and self.v_selected_all and self.v_inflight == 0:
            v_active = False
            new_v_ahead += 1
            v_luma_written = 0
            v_chroma_written = 0
            new_vertical_release = True

        # start a vertical pass
        if not self.v_active and self.stripe_count > 0 and self.param_count > 0:
            v_active = True
            v_index = 0
            v_selected_all = False
            p = v_position
            v_pass = {
                "first": p["first"],
                "right": p["width_left"] >= 2,
                "kmod4": p["kmod8"] % 4,
                "slot": p["slot"],
                "region": p["region"],
                "rows_luma": min(32, 2 * p["height_left"]),
                "rows_chroma": min(16, p["height_left"]),
                "y": p["y"],
                "k": p["k"],
            }
            v_position = self.next_v_position(p) or self.start_position(p["y"] + 1)
            new_stripe_count -= 1
            new_param_count -= 1
            v_prefetch = 0
            v_prefetch_word = 0
            new_fifo.clear()

        # prefetch vertical words
        if self.v_active and v_active:
            in_flight = len(self.v_fifo) + (1 if self.v_read else 0) + (1 if self.v_read_return else 0)
            exists, beyond, descriptor = self.v_window(self.v_prefetch) if self.v_prefetch < 48 else (False, True, None)
            if beyond:
                v_prefetch = 48
            elif not exists:
                v_prefetch = self.v_prefetch + 1
            elif in_flight <= 3:
                new_v_read = self.v_word_address(descriptor, self.v_prefetch_word)
                if self.v_prefetch_word + 1 < self.v_words(descriptor):
                    v_prefetch_word = self.v_prefetch_word + 1
                else:
                    v_prefetch_word = 0
                    v_prefetch = self.v_prefetch + 1

        # end the horizontal pass on odd cycles
        if (self.h_active and not self.even and self.v_ahead > 0
                and all(not self.h_window(x, self.columns[x]["j"])[0] for x in range(8))):
            p = self.h_pass
            selected = {
                "type": "h_end",
                "halves": int(p["left"]) + int(p["right"]),
                "ctu": p["ctu"],
                "release": p["release"],
                "cycle": cycle,
            }
            h_active = False
            if p["above"]:
                new_above_count -= int(p["left"]) + int(p["right"])
            if p["advance"]:
                new_v_ahead -= 1
            h_position = self.next_h_position(self.h_position) or self.start_position(self.h_position["y"] + 1)

        # start a horizontal pass
        if not self.h_active and (self.v_ahead > 0 or self.v_active):
            p = h_position
            flush = p["flush"]
            h_active = True
            h_pass = {
                "first": p["first"],
                "flush": flush,
                "left": (not p["first"]) and (not flush or p["width_left"] == 0),
                "right": not flush,
                "kmod4": p["kmod8"] % 4,
                "slot": p["slot"],
                "region": p["region"],
                "above": p["above"],
                "rows_luma": min(32, 2 * p["height_left"]),
                "rows_chroma": min(16, p["height_left"]),
                "vluma_none": p["first"] and p["width_left"] == 1,
                "vchroma_none": p["first"],
                "advance": flush or p["width_left"] > 2,
                "ctu": flush or (not p["first"] and p["kmod8"] == 0),
                "release": not p["first"],
                "y": p["y"],
                "k": p["k"],
            }
            for c in columns:
                c["j"] = 0
                c["valid"] = [False, False]
                c["requested"] = 0

        # fetch horizontal words
        if self.h_active and h_active:
            for x in range(8):
                c = self.columns[x]
                exists, descriptor = self.h_window(x, c["j"])
                needed = 1 if x < 4 else 2
                if exists and c["requested"] < needed:
                    new_h_read = ((x, c["requested"]), self.h_word_address(x, c["j"], c["requested"]))
                    columns[x]["requested"] = c["requested"] + 1
                    break

        # emit pulses
        pending = self.pending_half_final + add_half_final
        new_half_final = pending > 0
        if new_half_final:
            pending -= 1

        # refresh the readiness of every held word
        self.fifo_ok = [(self.region_ok_valid if entry["fresh"] else copy_valid)[entry["copy"]] for entry in new_fifo]
        for c in columns:
            c["ok"] = [(self.region_ok_valid if c["fresh"][w] else copy_valid)[c["copies"][w]] for w in range(2)]
        self.region_ok_valid = list(copy_valid)

        # commit
        self.v_fifo = new_fifo
        self.v_read_return = self.v_read is not None
        self.v_read = new_v_read
        self.h_read_return = self.h_read[0] if self.h_read else None
        self.h_read = new_h_read
        self.v_active = v_active
        self.v_index = v_index
        self.v_selected_all = v_selected_all
        self.v_inflight = v_inflight
        self.v_luma_written = v_luma_written
        self.v_chroma_written = v_chroma_written
        self.v_pass = v_pass
        self.v_position = v_position
        self.v_prefetch = v_prefetch
        self.v_prefetch_word = v_prefetch_word
        self.h_active = h_active
        self.h_pass = h_pass
        self.h_position = h_position
        self.columns = columns
        self.round_robin = round_robin
        self.lane_pointer = lane_pointer
        self.stripe_count = new_stripe_count
        self.param_count = new_param_count
        self.above_count = new_above_count
        self.v_ahead = new_v_ahead
        self.pending_half_final = pending
        self.half_final = new_half_final
        self.ctu_retired = new_ctu_retired
        self.vertical_release = new_vertical_release
        self.horizontal_release = new_horizontal_release
        self.pipe = [selected] + self.pipe[:-1]
        self.even = not self.even
        assert 0 <= self.v_ahead <= 7 and 0 <= self.above_count <= 7
        assert 0 <= self.stripe_count <= 7 and 0 <= self.param_count <= 7

    def h_ready(self, c):
        x = c["index"]
        exists, descriptor = self.h_window(x, c["j"])
        if not exists or c["busy"]:
            return False
        needed = 1 if x < 4 else 2
        if not all(c["valid"][:needed]):
            return False
        # A chroma window waits only for the copies of the words whose edges it filters
        if x < 4:
            filtered = [True]
        else:
            filtered = [descriptor["top"], descriptor["bottom"]]
        if not all(c["ok"][w] or not filtered[w] for w in range(needed)):
            return False
        luma, need = self.h_need(x, c["j"])
        if self.v_ahead == 0:
            if not self.v_active:
                return False
            written = self.v_luma_written if luma else self.v_chroma_written
            if written < need:
                return False
        if c["j"] == 0 and self.h_pass["above"]:
            luma, left, component = self.h_column_info(x)
            required = 1 if left or not self.h_pass["left"] else 2
            if self.above_count < required:
                return False
        return True

    def v_ready(self):
        if not self.v_active or self.v_selected_all:
            return False
        exists, beyond, descriptor = self.v_window(self.v_index)
        if not exists:
            return False
        count = self.v_words(descriptor)
        if len(self.v_fifo) < count:
            return False
        return all(self.fifo_ok[i] for i in range(count))

    def bank_map(self, b0, offsets, addresses, mask):
        banks = {}
        for m, address in enumerate(addresses):
            if mask[m]:
                banks[(b0 + offsets[m]) % BANKS] = address
        return banks

    def h_select(self, x, cycle):
        p = self.h_pass
        c = self.columns[x]
        j = c["j"]
        exists, d = self.h_window(x, j)
        slot_right = p["slot"]
        slot_left = add_mod5(slot_right, 4)
        if d["luma"]:
            lc = x % 2
            slot = slot_left if d["left"] else slot_right
            b0 = (4 * (p["kmod4"] % 2) + 4 + x + 4 * j) % BANKS
            addresses = []
            mask = []
            for m in range(6):
                gy = 4 * j - 2 + m
                if gy < 0:
                    addresses.append(62 if d["left"] else 60)
                    mask.append(gy == -1 and p["above"])
                else:
                    addresses.append(SLOT_WORDS * slot + 4 * lc + gy // 8)
                    mask.append(gy < d["rows"])
            offsets = [0, 1, 2, 3, 4, 5]
            words = [c["words"][0], c["words"][0]]
            copies = [c["copies"][0], c["copies"][0]]
            kind = "h_luma"
        else:
            side = 0 if d["left"] else 1
            cr = d["component"] == CR
            slot = slot_left if d["left"] else slot_right
            b0 = (2 * p["kmod4"] + side + 4 * j - 2 + 4 * cr) % BANKS
            addresses = []
            mask = []
            for m in range(4):
                gy = 4 * j - 1 + m
                if gy < 0:
                    addresses.append(63 if d["left"] else 61)
                    mask.append(p["above"])
                else:
                    addresses.append(SLOT_WORDS * slot + 8 + 2 * cr + gy // 8)
                    mask.append(gy < d["rows"])
            offsets = [0, 1, 2, 3]
            words = [c["words"][0], c["words"][1]]
            copies = list(c["copies"])
            kind = "h_chroma"
        return {
            "type": "window",
            "vertical": False,
            "luma": d["luma"],
            "kind": kind,
            "column": x,
            "j": j,
            "component": d["component"],
            "side": 0 if d["left"] else 1,
            "y": p["y"],
            "k": p["k"],
            "segments": [d["top"], d["bottom"]],
            "words": words,
            "copies": copies,
            "banks": self.bank_map(b0, offsets, addresses, mask),
            "cycle": cycle,
        }

    def v_select(self, d, entries, cycle):
        p = self.v_pass
        slot_left = p["slot"]
        slot_previous = add_mod5(slot_left, 4)
        slot_right = add_mod5(slot_left, 1)
        gy = d["row"]
        if d["luma"]:
            b0 = (4 * (p["kmod4"] % 2) + 6 + gy) % BANKS
            halves = [slot_previous, slot_previous, slot_left, slot_left, slot_right, slot_right]
            addresses = [SLOT_WORDS * halves[m] + 4 * (m % 2) + gy // 8 for m in range(6)]
            mask = [not p["first"], not p["first"], True, True, p["right"], p["right"]]
            offsets = [0, 1, 2, 3, 4, 5]
            segments = [not p["first"], p["right"]]
            entries = [entries[0], entries[0]]
            kind = "v_luma"
        else:
            b0 = (2 * p["kmod4"] + 7 + gy) % BANKS
            addresses = [SLOT_WORDS * slot_previous + 8 + gy // 8, SLOT_WORDS * slot_left + 8 + gy // 8,
                         SLOT_WORDS * slot_previous + 10 + gy // 8, SLOT_WORDS * slot_left + 10 + gy // 8]
            mask = [True, True, True, True]
            offsets = [0, 1, 4, 5]
            segments = [True, True]
            kind = "v_chroma"
        return {
            "type": "window",
            "vertical": True,
            "luma": d["luma"],
            "kind": kind,
            "column": 0,
            "row": gy,
            "component": LUMA if d["luma"] else CB,
            "y": p["y"],
            "k": p["k"],
            "segments": segments,
            "words": [entry["word"] for entry in entries],
            "copies": [entry["copy"] for entry in entries],
            "banks": self.bank_map(b0, offsets, addresses, mask),
            "cycle": cycle,
        }


class Banks:
    """Single-port banks with a block-level ownership check."""

    def __init__(self, geometry):
        self.g = geometry
        self.content = {}
        self.pending_write = {}
        self.last_writer = {}
        self.worst_spacing = None
        self.reads = 0
        self.accesses = 0
        self.expected = collections.Counter()
        self.done = collections.Counter()
        for window in enumerate_windows(geometry):
            direction = window["kind"][0]
            for block in window_blocks(geometry, window):
                if block is not None:
                    self.expected[(block, direction)] += 1

    def start_cycle(self):
        self.used = set()

    def use(self, bank):
        assert bank not in self.used, "bank %d used twice" % bank
        self.used.add(bank)
        self.accesses += 1

    def free(self, bank):
        return bank not in self.used

    def store(self, location, block, state):
        assert location not in self.content, "write over live block %s at %s" % (self.content.get(location), location)
        assert location not in self.pending_write
        self.content[location] = [block, state]

    def window_read(self, cycle, location, block, direction):
        if direction == "h":
            assert self.done[(block, "v")] == self.expected[(block, "v")], "H window reads %s before its V pass" % (block,)
        else:
            assert self.done[(block, "h")] == 0, "V window reads %s after an H window" % (block,)
        entry = self.content.get(location)
        assert entry is not None, "window reads empty word %s for %s" % (location, block)
        assert entry[0] == block, "window reads %s at %s, expects %s" % (entry[0], location, block)
        assert location not in self.pending_write, "window reads block in flight %s" % (block,)
        if location in self.last_writer:
            spacing = cycle - self.last_writer[location]
            if self.worst_spacing is None or spacing < self.worst_spacing:
                self.worst_spacing = spacing
        self.pending_write[location] = cycle

    def window_write(self, location, issue_cycle, direction):
        assert self.pending_write.pop(location) == issue_cycle
        self.last_writer[location] = issue_cycle
        self.done[(self.content[location][0], direction)] += 1

    def output_read(self, location, block):
        entry = self.content.get(location)
        assert entry is not None and entry[0] == block, "output reads %s at %s, expects %s" % (entry, location, block)
        assert location not in self.pending_write
        for direction in "vh":
            assert self.done[(block, direction)] == self.expected[(block, direction)], (
                "output reads %s before its %s windows" % (block, direction))
        del self.content[location]
        self.last_writer.pop(location, None)


class InputWriter:
    def __init__(self, geometry, depth):
        self.g = geometry
        self.depth = depth
        self.order = self.block_order()
        self.position = 0
        self.queues = [collections.deque() for _ in range(BANKS)]
        self.slot_releases = 0
        self.remaining = collections.Counter()
        for stripe, block in self.order:
            self.remaining[stripe] += 1
        self.reported = 0
        self.stripe_written = False
        self.accept_cycles = {}
        self.pictures_left = 0

    def block_order(self):
        g = self.g
        order = []
        for y in range(g.rows):
            for k in range(g.stripes):
                stripe = g.stripe_sequence(y, k)
                for gy in range(g.rows_luma(y)):
                    for column in range(4):
                        h = 2 * k + column // 2
                        if h < g.width8:
                            order.append((stripe, (y, h, LUMA, column % 2, gy)))
                for component in (CB, CR):
                    for gy in range(g.rows_chroma(y)):
                        for column in range(2):
                            h = 2 * k + column
                            if h < g.width8:
                                order.append((stripe, (y, h, component, 0, gy)))
        return order

    def cycle(self, cycle, banks):
        g = self.g

        # drain bank queues
        for bank in range(BANKS):
            if self.queues[bank] and banks.free(bank):
                stripe, block, address = self.queues[bank].popleft()
                banks.use(bank)
                banks.store((bank, address), block, "in")
                self.remaining[stripe] -= 1

        # accept one block
        if self.position < len(self.order):
            stripe, block = self.order[self.position]
            y, h = block[0], block[1]
            bank, address = block_location(g, block)
            picture_ready = y // g.ctu_rows <= self.pictures_left
            if (picture_ready and g.global_half(y, h) < SLOTS + self.slot_releases
                    and len(self.queues[bank]) < self.depth):
                self.queues[bank].append((stripe, block, address))
                self.position += 1
                if stripe not in self.accept_cycles:
                    self.accept_cycles[stripe] = cycle

        # report the next stripe
        self.stripe_written = False
        if self.reported < g.rows * g.stripes and self.remaining[self.reported] == 0:
            self.stripe_written = True
            self.reported += 1


class OutputUnit:
    def __init__(self, geometry, lookahead):
        self.g = geometry
        self.lookahead = lookahead
        self.entries = []
        self.half_first = []
        g = geometry
        self.above_halves = []
        for y in range(g.rows):
            last_row = g.local(y) == g.ctu_rows - 1
            for h in range(g.width8):
                self.half_first.append(len(self.entries))
                n = g.global_half(y, h)
                if g.local(y) > 0:
                    self.above_halves.append(n)
                    for block in ((y, h, LUMA, 0, -1), (y, h, LUMA, 1, -1), (y, h, CB, 0, -1), (y, h, CR, 0, -1)):
                        self.entries.append((n, block, "above"))
                for gy in range(g.rows_luma(y)):
                    for lc in range(2):
                        line_store = (not last_row) and gy == 31
                        self.entries.append((n, (y, h, LUMA, lc, gy), "ls" if line_store else "filt"))
                for component in (CB, CR):
                    for gy in range(g.rows_chroma(y)):
                        line_store = (not last_row) and gy == 15
                        self.entries.append((n, (y, h, component, 0, gy), "ls" if line_store else "filt"))
        self.half_first.append(len(self.entries))
        self.read = [None] * len(self.entries)
        self.finals = 0
        self.send = 0
        self.slot_pointer = 0
        self.above_pointer = 0
        self.slot_release = False
        self.above_release = False
        self.line_store_written = set()
        self.pending_reads = []
        self.unread = collections.Counter()
        self.unread_above = collections.Counter()
        for n, block, destination in self.entries:
            if destination == "above":
                self.unread_above[n] += 1
            else:
                self.unread[n] += 1
        self.sent_cycle = []

    def cycle(self, cycle, banks, half_final):
        g = self.g

        # read one block ahead of the port
        limit = min(len(self.entries), self.send + self.lookahead)
        for index in range(self.send, limit):
            n, block, destination = self.entries[index]
            if n >= self.finals:
                break
            if self.read[index] is not None:
                continue
            bank, address = block_location(g, block)
            if banks.free(bank):
                banks.use(bank)
                banks.output_read((bank, address), block)
                self.read[index] = cycle + 2
                if destination == "above":
                    self.unread_above[n] -= 1
                else:
                    self.unread[n] -= 1
                break

        # send in order
        if self.send < len(self.entries) and self.read[self.send] is not None and self.read[self.send] <= cycle:
            n, block, destination = self.entries[self.send]
            if destination == "ls":
                self.line_store_written.add(block)
            self.sent_cycle.append(cycle)
            self.send += 1

        # release slots and above regions in order
        self.slot_release = False
        if self.slot_pointer < len(self.half_first) - 1 and self.slot_pointer < self.finals and self.unread[self.slot_pointer] == 0:
            self.slot_release = True
            self.slot_pointer += 1
        self.above_release = False
        if self.above_pointer < len(self.above_halves):
            n = self.above_halves[self.above_pointer]
            if n < self.finals and self.unread_above[n] == 0:
                self.above_release = True
                self.above_pointer += 1
        if half_final:
            self.finals += 1

    def pictures_left(self):
        """Pictures whose every block has left through a port."""
        per_picture = len(self.entries) // self.g.pictures
        return self.send // per_picture


class LineStore:
    def __init__(self, geometry, latency, row_rule):
        self.g = geometry
        self.latency = latency
        self.row_rule = row_rule
        self.targets = [(y, h) for y in range(geometry.rows) if geometry.local(y) > 0 for h in range(geometry.width8)]
        self.fetch = 0
        self.request_block = 0
        self.returns = collections.deque()
        self.written = collections.Counter()
        self.reported = 0
        self.releases = 0
        self.above_written = False
        self.live = {}

    def cycle(self, cycle, banks, output):
        g = self.g

        # write one returned block
        if self.returns and self.returns[0][0] <= cycle:
            ready, index, block = self.returns[0]
            bank, address = block_location(g, block)
            if banks.free(bank):
                banks.use(bank)
                for other, location in self.live.items():
                    assert location != (bank, address) or other == block
                banks.store((bank, address), block, "final")
                self.live[block] = (bank, address)
                self.returns.popleft()
                self.written[index] += 1

        # request above blocks
        if self.fetch < len(self.targets) and self.fetch - self.releases < 4:
            y, h = self.targets[self.fetch]
            blocks = [(y, h, LUMA, 0, -1), (y, h, LUMA, 1, -1), (y, h, CB, 0, -1), (y, h, CR, 0, -1)]
            sources = [(y - 1, h, LUMA, 0, 31), (y - 1, h, LUMA, 1, 31), (y - 1, h, CB, 0, 15), (y - 1, h, CR, 0, 15)]
            allowed = all(source in output.line_store_written for source in sources)
            # Half-stripes h and h+4 share banks and words, also across a row end
            live = {self.targets[n][1] % 4 for n in range(self.releases, self.fetch)}
            if self.row_rule and h % 4 in live:
                allowed = False
            if allowed:
                block = blocks[self.request_block]
                self.returns.append((cycle + self.latency, self.fetch, block))
                self.request_block += 1
                if self.request_block == 4:
                    self.request_block = 0
                    self.fetch += 1

        # report the next half-stripe
        self.above_written = False
        if self.reported < len(self.targets) and self.written[self.reported] == 4:
            self.above_written = True
            self.reported += 1

    def release(self):
        y, h = self.targets[self.releases]
        for block in ((y, h, LUMA, 0, -1), (y, h, LUMA, 1, -1), (y, h, CB, 0, -1), (y, h, CR, 0, -1)):
            self.live.pop(block, None)
        self.releases += 1


class ParamWriter:
    """Both parameter macros; a stripe's region is reused once both directions released it."""

    def __init__(self, geometry, depth, set_ids, binding):
        self.g = geometry
        self.depth = depth
        self.set_ids = set_ids
        self.binding = binding
        self.region_copy = [[0] * SETS for _ in range(4)]
        self.stripes = geometry.rows * geometry.stripes
        self.per_picture = geometry.ctu_rows * geometry.stripes
        self.vertical_regions = collections.deque()
        self.horizontal_regions = collections.deque()
        self.accepted = 0
        self.buffer = collections.deque()
        self.done = collections.Counter()
        self.reported = 0
        self.vertical_releases = 0
        self.horizontal_releases = 0
        self.macro_v = {}
        self.macro_h = {}
        self.param_stripe_written = False

    def region(self, stripe):
        return (stripe % self.per_picture) % 4

    def release_vertical(self):
        self.vertical_regions.popleft()
        self.vertical_releases += 1

    def release_horizontal(self):
        self.horizontal_regions.popleft()
        self.horizontal_releases += 1

    def cycle(self, read_v, read_h):
        # write words on free macro cycles
        if read_v is None:
            for entry in self.buffer:
                if not entry[2]:
                    stripe, index = entry[0], entry[1]
                    value = parameter_word(stripe, index, self.set_ids)
                    self.macro_v[64 * self.region(stripe) + index] = ParamWord(value, stripe, index, True)
                    entry[2] = True
                    break
        if read_h is None:
            for entry in self.buffer:
                if not entry[3]:
                    stripe, index = entry[0], entry[1]
                    value = parameter_word(stripe, 64 + index, self.set_ids)
                    self.macro_h[64 * self.region(stripe) + index] = ParamWord(value, stripe, index, False)
                    entry[3] = True
                    break
        while self.buffer and self.buffer[0][2] and self.buffer[0][3]:
            stripe = self.buffer.popleft()[0]
            self.done[stripe] += 1

        # accept one transfer
        if self.accepted < 64 * self.stripes and len(self.buffer) < self.depth:
            stripe = self.accepted // 64
            region = self.region(stripe)
            first = self.accepted % 64 == 0
            if not first or (region not in self.vertical_regions and region not in self.horizontal_regions):
                # Bind the stripe's words to one copy of every set as its first transfer is taken
                if first:
                    self.vertical_regions.append(region)
                    self.horizontal_regions.append(region)
                    self.region_copy[region] = self.binding.stripe_copies(stripe)
                self.buffer.append([stripe, self.accepted % 64, False, False])
                self.accepted += 1

        self.param_stripe_written = False
        if self.reported < self.stripes and self.done[self.reported] == 64:
            self.param_stripe_written = True
            self.reported += 1


def scheduler_blocks(geometry, window, scheduler):
    expected = {}
    for block in window_blocks(geometry, window):
        if block is not None:
            bank, address = block_location(geometry, block)
            assert bank not in expected, "two blocks of one window in bank %d" % bank
            expected[bank] = block
    return expected


class Recorder:
    """Per-cycle scheduler inputs and outputs for the RTL test."""

    # Segment vectors with a wrong binding, each of which the RTL test must reject
    WRONG_BINDINGS = ("other_copy", "no_half", "pass_stripe")

    def __init__(self, lanes, sets, picture, binding, geometry):
        self.lanes = lanes
        self.sets = sets
        self.picture = picture
        self.binding = binding
        self.g = geometry
        self.stimulus = []
        self.expected = []
        self.segments = {name: {} for name in ("right",) + self.WRONG_BINDINGS}
        self.copy_use = collections.Counter()

    def wrong_copy(self, name, issue, segment):
        word = issue["words"][segment]
        copy = issue["copies"][segment]
        if name == "other_copy":
            return copy ^ 1
        if name == "no_half":
            number = word.value >> 30
            return 2 * number + self.binding.stripe_copies(word.stripe)[number]
        number = copy // 2
        return 2 * number + self.binding.stripe_copies(self.g.stripe_sequence(issue["y"], issue["k"]))[number]

    def cycle(self, cycle, out, stripe_written, param_stripe_written, above_written, copy_valid, region_copy,
              data_v, data_h):
        valid = sum(1 << c for c in range(COPIES) if copy_valid[c])
        regions = 0
        for region in range(4):
            for number in range(SETS):
                regions |= region_copy[region][number] << (SETS * region + number)
        self.stimulus.append((int(stripe_written) << 114) | (int(param_stripe_written) << 113)
                             | (int(above_written) << 112) | (regions << 80) | (valid << 64)
                             | (data_v.value << 32) | data_h.value)
        enable = 0
        address = 0
        for bank, word in out["read"].items():
            enable |= 1 << bank
            address |= word << (6 * bank)
        value = enable
        value = (value << 48) | address
        read_v = out["param_read_v"]
        read_h = out["param_read_h"]
        value = (value << 1) | int(read_v is not None)
        value = (value << 8) | (read_v or 0)
        value = (value << 1) | int(read_h is not None)
        value = (value << 8) | (read_h or 0)
        value = (value << 1) | int(out["half_final"])
        value = (value << 1) | int(out["ctu_retired"])
        value = (value << 1) | int(out["vertical_words_release"])
        value = (value << 1) | int(out["horizontal_words_release"])
        self.expected.append(value)
        issue = out["issue"]
        if issue:
            first = issue["lanes"]
            second = (first + 1) % self.lanes
            load = (1 << first) | (1 << second)
            select = 1 << second
            kind = (int(not issue["luma"]) << 1) | int(not issue["vertical"])
            for segment in range(2):
                self.copy_use[issue["copies"][segment]] += 1
            for name in self.segments:
                fields = []
                for segment in range(2):
                    copy = issue["copies"][segment] if name == "right" else self.wrong_copy(name, issue, segment)
                    fields.append(segment_fields(issue, segment, copy, self.sets, self.picture))
                self.segments[name][cycle + 3] = ((kind << 258) | (load << 250) | (select << 242)
                                                  | (fields[1] << 121) | fields[0])

    def write(self, folder):
        import os
        os.makedirs(folder, exist_ok=True)
        cycles = len(self.stimulus)
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            for value in self.stimulus:
                handle.write("%032x\n" % value)
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for value in self.expected:
                handle.write("%020x\n" % value)
        for name, segments in self.segments.items():
            file_name = "segments.hex" if name == "right" else "segments_%s.hex" % name
            with open(os.path.join(folder, file_name), "w") as handle:
                for cycle in range(cycles):
                    handle.write("%066x\n" % segments.get(cycle, 0))
        with open(os.path.join(folder, "settings.hex"), "w") as handle:
            for settings in self.sets:
                handle.write("%032x\n" % pack_slice(settings))
            handle.write("%032x\n" % pack_picture(self.picture))
            handle.write("%032x\n" % cycles)


def run(width8, height8, lanes, input_depth, output_lookahead, line_store_latency, row_rule, set_ids,
        binding, trace, limit, recorder=None, pictures=1):
    g = Geometry(width8, height8, pictures)
    scheduler = Scheduler(g, lanes, binding)
    banks = Banks(g)
    writer = InputWriter(g, input_depth)
    output = OutputUnit(g, output_lookahead)
    line_store = LineStore(g, line_store_latency, row_rule)
    params = ParamWriter(g, 2, set_ids, binding)
    stripe_written = False
    param_stripe_written = False
    above_written = False
    data_v = NO_WORD
    data_h = NO_WORD
    ctu_cycles = []
    windows = 0
    lane_last = {}
    v_position = None
    h_positions = []
    cycle = 0
    while output.send < len(output.entries):
        assert cycle < limit, "no progress: cycle limit reached"
        copy_valid = binding.valid(cycle)
        region_copy = [list(copies) for copies in params.region_copy]
        banks.start_cycle()
        out = scheduler.outputs()

        # filter write and filter read
        if out["write"]:
            write = scheduler.pipe[WRITE_STAGE + 1]
            for bank, address in out["write"].items():
                banks.use(bank)
                banks.window_write((bank, address), write["cycle"] + 2, write["kind"][0])
        if out["issue"]:
            issue = out["issue"]
            assert cycle % 2 == 0
            windows += 1
            for bank, address in issue["banks"].items():
                banks.use(bank)
            for lane in (issue["lanes"], (issue["lanes"] + 1) % lanes):
                if lane in lane_last:
                    assert cycle - lane_last[lane] >= 4, "lane %d reused after %d cycles" % (lane, cycle - lane_last[lane])
                lane_last[lane] = cycle
            issue["expected"] = scheduler_blocks(g, issue, scheduler)
            for bank, address in issue["banks"].items():
                block = issue["expected"].get(bank)
                banks.window_read(cycle, (bank, address), block, issue["kind"][0])
            assert set(issue["expected"]) == set(issue["banks"]), "window block set differs"
            if trace:
                trace.write("issue %d %s %s\n" % (cycle, issue["kind"], " ".join(
                    "%d:%d" % (b, a) for b, a in sorted(issue["banks"].items()))))

        # above write, output read, input write on free banks
        line_store.cycle(cycle, banks, output)
        output.cycle(cycle, banks, out["half_final"])
        writer.pictures_left = output.pictures_left()
        writer.cycle(cycle, banks)
        params.cycle(out["param_read_v"], out["param_read_h"])

        # parameter macro reads
        new_data_v = params.macro_v.get(out["param_read_v"], NO_WORD) if out["param_read_v"] is not None else NO_WORD
        new_data_h = params.macro_h.get(out["param_read_h"], NO_WORD) if out["param_read_h"] is not None else NO_WORD
        if out["param_read_v"] is not None:
            assert out["param_read_v"] in params.macro_v
        if out["param_read_h"] is not None:
            assert out["param_read_h"] in params.macro_h

        if out["ctu_retired"]:
            ctu_cycles.append(cycle)
        if out["vertical_words_release"]:
            params.release_vertical()
        if out["horizontal_words_release"]:
            params.release_horizontal()
        if output.slot_release:
            writer.slot_releases += 1
        if output.above_release:
            line_store.release()

        if recorder:
            recorder.cycle(cycle, out, stripe_written, param_stripe_written, above_written, copy_valid, region_copy,
                           data_v, data_h)
        scheduler.step(cycle, stripe_written, param_stripe_written, above_written, copy_valid, data_v, data_h)
        stripe_written = writer.stripe_written
        param_stripe_written = params.param_stripe_written
        above_written = line_store.above_written
        data_v = new_data_v
        data_h = new_data_h
        cycle += 1
    return {
        "cycles": cycle,
        "ctu_cycles": ctu_cycles,
        "windows": windows,
        "worst_spacing": banks.worst_spacing,
        "accesses": banks.accesses,
        "accept_cycles": writer.accept_cycles,
        "geometry": g,
    }


def steady_state(result):
    g = result["geometry"]
    per_row = (g.stripes + 7) // 8
    ctu_cycles = result["ctu_cycles"]
    assert len(ctu_cycles) == per_row * g.rows, "ctu_retired count %d" % len(ctu_cycles)
    if g.ctu_rows >= 3:
        first = per_row - 1
        last = per_row * (g.ctu_rows - 1) - 1
    else:
        first = 0
        last = len(ctu_cycles) - 1
    if last <= first:
        return None
    return (ctu_cycles[last] - ctu_cycles[first]) / (last - first)


def main():
    parser = argparse.ArgumentParser(description="Cycle-level run of the Pupuke-DBF window schedule")
    parser.add_argument("--width", type=int, default=1920, help="picture width in luma samples")
    parser.add_argument("--height", type=int, default=1080, help="picture height in luma samples")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--pictures", type=int, default=1, help="consecutive pictures of this size")
    parser.add_argument("--input-depth", type=int, default=4, help="input write queue depth per bank")
    parser.add_argument("--output-lookahead", type=int, default=8, help="output reads ahead of the port")
    parser.add_argument("--line-store-latency", type=int, default=20, help="line-store read latency in cycles")
    parser.add_argument("--cross-row-above", action="store_true",
                        help="fetch above context without waiting for a live region of the same h mod 4")
    parser.add_argument("--late-set", type=int, default=0,
                        help="cycle at which the copies named by set_id 1 arrive (vectors: several copies from it)")
    parser.add_argument("--trace", help="write the window issue trace to this file")
    parser.add_argument("--vectors", help="write scheduler test vectors into this folder")
    parser.add_argument("--vvc", type=int, default=1, help="1 for VVC, 0 for HEVC (vectors only)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the settings copies and bindings")
    parser.add_argument("--limit", type=int, default=50_000_000)
    args = parser.parse_args()

    width8 = args.width // 8
    height8 = args.height // 8
    late = args.late_set
    set_ids = [0, 1] if late else [0]
    delays = [0] * COPIES
    for copy in (2, 3, 10, 11):
        delays[copy] = late
    recorder = None
    if args.vectors:
        # Every set in both halves; one copy of five sets arrives late, each at its own cycle
        set_ids = [0, 1, 2, 3, 1, 0]
        delays = [0] * COPIES
        delays[3] = late
        delays[6] = late // 2
        delays[11] = late // 3
        delays[12] = 2 * late // 3
        delays[15] = late // 4
    binding = Binding(args.seed, delays)
    if args.vectors:
        picture = make_picture(args.seed, args.vvc, width8, height8)
        recorder = Recorder(args.lanes, make_sets(args.seed), picture, binding,
                            Geometry(width8, height8, args.pictures))
    trace = open(args.trace, "w") if args.trace else None
    print("schedule: %dx%d, LANES %d, input queue %d, output lookahead %d, line-store latency %d" % (
        args.width, args.height, args.lanes, args.input_depth, args.output_lookahead, args.line_store_latency))
    result = run(width8, height8, args.lanes, args.input_depth, args.output_lookahead, args.line_store_latency,
                 not args.cross_row_above, set_ids, binding, trace, args.limit, recorder, args.pictures)
    g = result["geometry"]
    if recorder:
        recorder.write(args.vectors)
        print("vectors                %d cycles in %s" % (len(recorder.stimulus), args.vectors))
        print("segments by copy       %s" % " ".join("%d:%d" % (copy, recorder.copy_use[copy]) for copy in range(COPIES)))
    steady = steady_state(result)
    print("picture cycles         %d" % result["cycles"])
    print("CTUs                   %d" % g.ctus())
    print("windows                %d" % result["windows"])
    print("bank accesses          %d (%.1f%% of bank cycles)" % (
        result["accesses"], 100.0 * result["accesses"] / (BANKS * result["cycles"])))
    spacing = result["worst_spacing"]
    if spacing is not None:
        print("worst dependent spacing %d cycles (needs >= %d)" % (spacing, READ_TO_WRITE_CYCLES + 1))
    if steady is not None:
        print("steady cycles per CTU  %.0f" % steady)
        print("bound 16384/LANES      %d" % (16384 // args.lanes))
    ok = spacing is None or spacing >= READ_TO_WRITE_CYCLES + 1
    # Vectors are for the RTL test; the throughput bound binds the sized runs only
    if not args.vectors:
        ok = ok and (steady is None or (steady <= 16384 // args.lanes and steady <= 4590))
    print("SCHEDULE %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
