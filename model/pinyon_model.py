from dataclasses import dataclass, fields, replace

WRITE_BIT = 63
SEV_BIT = 62
BANK_LSB = 58
ROW_LSB = 41
COLUMN_LSB = 32

BANKS = 16
GROUPS = 4
ROW_MASK = (1 << 17) - 1
COLUMN_MASK = (1 << 9) - 1
TAG_MASK = (1 << 32) - 1
QUEUE_SLOTS = 64
LINE_SLOTS = 128
WAIT_LIMIT = 4096

ROW_NOP, ROW_ACT, ROW_PRE, ROW_PREA, ROW_REFPB, ROW_SRE, ROW_SRX = range(7)
COL_NOP, COL_RD, COL_WR, COL_RDS = range(4)
ROW_NAMES = ("NOP", "ACT", "PRE", "PREA", "REFPB", "SRE", "SRX")
COL_NAMES = ("NOP", "RD", "WR", "RDS")


@dataclass(frozen=True)
class Request:
    write: bool
    bank: int
    row: int
    column: int
    tag: int
    sev: bool = False

    def encode(self) -> int:
        return (
            (int(self.write) << WRITE_BIT)
            | (int(self.sev) << SEV_BIT)
            | ((self.bank & 0xF) << BANK_LSB)
            | ((self.row & ROW_MASK) << ROW_LSB)
            | ((self.column & COLUMN_MASK) << COLUMN_LSB)
            | (self.tag & TAG_MASK)
        )

    @classmethod
    def decode(cls, word: int) -> "Request":
        return cls(
            write=bool((word >> WRITE_BIT) & 1),
            sev=bool((word >> SEV_BIT) & 1),
            bank=(word >> BANK_LSB) & 0xF,
            row=(word >> ROW_LSB) & ROW_MASK,
            column=(word >> COLUMN_LSB) & COLUMN_MASK,
            tag=word & TAG_MASK,
        )

    @property
    def group(self) -> int:
        return self.bank >> 2

    @property
    def command(self) -> int:
        if self.write:
            return COL_WR
        return COL_RDS if self.sev else COL_RD


def line_data(channel: int, tag: int) -> int:
    # the bench builds the same lines from the tag, so the case files carry no line data
    data = 0
    for word_index in range(8):
        word = (((tag ^ (channel << 31)) * 0x9E3779B1) + word_index * 0x7F4A7C15) & 0xFFFFFFFF
        word ^= word >> 16
        data |= word << (32 * word_index)
    return data


@dataclass(frozen=True)
class TimingSet:
    t_rcd: int
    t_rp: int
    t_ras: int
    t_rrd: int
    t_faw: int
    t_ccd_l: int
    t_ccd_s: int
    t_rtw: int
    t_wtr: int
    t_rtp: int
    t_wr: int
    wl: int
    t_rfcpb: int
    t_xs: int
    t_ckesr: int
    t_refi: int
    postpone: int
    miss_age: int
    dir_wait: int
    dir_hold: int
    write_high: int
    write_low: int

    def effective(self) -> "TimingSet":
        values = {}
        for name in TIMING_FIELDS:
            value = getattr(self, name)
            if name == "wl":
                value = max(value, 2)
            elif name in ("write_high", "write_low"):
                pass
            else:
                value = max(value, 1)
            values[name] = value
        return TimingSet(**values)

    def programming_faults(self) -> list[str]:
        """Rules that software must keep when it programs a set."""
        value = self.effective()
        faults = []
        if value.t_wr <= value.wl:
            faults.append(f"tWR {value.t_wr} does not exceed WL {value.wl}")
        if value.dir_hold <= max(value.t_rtw, value.t_wtr):
            faults.append(f"dir_hold {value.dir_hold} does not exceed tRTW {value.t_rtw} and tWTR {value.t_wtr}")
        if value.write_low >= value.write_high:
            faults.append(f"write_low {value.write_low} is not below write_high {value.write_high}")
        return faults

    def registers(self) -> list[int]:
        words = []
        for offset in sorted(REGISTER_FIELDS):
            word = 0
            for name, lsb, width in REGISTER_FIELDS[offset]:
                word |= (getattr(self, name) & ((1 << width) - 1)) << lsb
            words.append(word)
        return words

    @classmethod
    def from_registers(cls, words: list[int]) -> "TimingSet":
        values = {}
        for word, offset in zip(words, sorted(REGISTER_FIELDS)):
            for name, lsb, width in REGISTER_FIELDS[offset]:
                values[name] = (word >> lsb) & ((1 << width) - 1)
        return cls(**values)

    def pack(self) -> int:
        # same field order and widths as timing_set_t, first field in the top bits
        value = 0
        for name in TIMING_FIELDS:
            width = FIELD_WIDTHS[name]
            value = (value << width) | (getattr(self, name) & ((1 << width) - 1))
        return value


TIMING_FIELDS = tuple(item.name for item in fields(TimingSet))

REGISTER_FIELDS = {
    0x00: (("t_rcd", 0, 8), ("t_rp", 8, 8), ("t_ras", 16, 8), ("t_rrd", 24, 8)),
    0x04: (("t_faw", 0, 8), ("t_ccd_l", 8, 8), ("t_ccd_s", 16, 8), ("t_rtw", 24, 8)),
    0x08: (("t_wtr", 0, 8), ("t_rtp", 8, 8), ("t_wr", 16, 8), ("wl", 24, 5)),
    0x0C: (("t_rfcpb", 0, 8), ("t_xs", 8, 8), ("t_ckesr", 16, 8)),
    0x10: (("t_refi", 0, 16), ("postpone", 16, 4)),
    0x14: (("miss_age", 0, 8), ("dir_wait", 8, 8), ("dir_hold", 16, 8)),
    0x18: (("write_high", 0, 6), ("write_low", 8, 6)),
}
FIELD_WIDTHS = {name: width for entries in REGISTER_FIELDS.values() for name, _, width in entries}
TIMING_SET_BITS = sum(FIELD_WIDTHS.values())

FULL_RATE_RESET = TimingSet(
    t_rcd=14, t_rp=14, t_ras=30, t_rrd=4, t_faw=16, t_ccd_l=2, t_ccd_s=1, t_rtw=10,
    t_wtr=8, t_rtp=4, t_wr=20, wl=6, t_rfcpb=60, t_xs=64, t_ckesr=8, t_refi=224,
    postpone=8, miss_age=64, dir_wait=48, dir_hold=24, write_high=24, write_low=8,
)
LOW_RATE_RESET = TimingSet(
    t_rcd=7, t_rp=7, t_ras=15, t_rrd=2, t_faw=8, t_ccd_l=1, t_ccd_s=1, t_rtw=5,
    t_wtr=4, t_rtp=2, t_wr=10, wl=4, t_rfcpb=30, t_xs=32, t_ckesr=4, t_refi=112,
    postpone=8, miss_age=32, dir_wait=24, dir_hold=12, write_high=24, write_low=8,
)
RESET_SETS = (FULL_RATE_RESET, LOW_RATE_RESET)

SET_BASES = (0x000, 0x020)
CTRL = 0x040
STATUS = 0x044
CTRL_MASK = 0x00000001
GO_BIT = 8
STATUS_MASK = 0x0000001F

OKAY = 0
ERROR = 1
HTRANS_IDLE, HTRANS_BUSY, HTRANS_NONSEQ, HTRANS_SEQ = range(4)


def register_mask(offset: int) -> int:
    mask = 0
    for _, lsb, width in REGISTER_FIELDS[offset]:
        mask |= ((1 << width) - 1) << lsb
    return mask


class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.words = {}
        for base, timing in zip(SET_BASES, RESET_SETS):
            for offset, word in zip(sorted(REGISTER_FIELDS), timing.registers()):
                self.words[base + offset] = word
        self.rate_req = 0

    def timing_set(self, index: int) -> TimingSet:
        base = SET_BASES[index]
        return TimingSet.from_registers([self.words[base + offset] for offset in sorted(REGISTER_FIELDS)])

    def load(self, index: int, timing: TimingSet):
        for offset, word in zip(sorted(REGISTER_FIELDS), timing.registers()):
            self.words[SET_BASES[index] + offset] = word

    @staticmethod
    def mapped(address: int) -> bool:
        if address in (CTRL, STATUS):
            return True
        for base in SET_BASES:
            if address - base in REGISTER_FIELDS:
                return True
        return False

    def access(self, address, write, size=2, wdata=0, trans=HTRANS_NONSEQ, select=True,
               busy=False, status=0):
        """Returns (response, read data, go started)."""
        if not select or trans in (HTRANS_IDLE, HTRANS_BUSY):
            return OKAY, None, False
        address &= 0xFFF
        if size != 2 or address & 3 or not self.mapped(address):
            return ERROR, None, False
        if address == STATUS:
            if write:
                return ERROR, None, False
            return OKAY, status & STATUS_MASK, False
        if address == CTRL:
            if write:
                go = bool((wdata >> GO_BIT) & 1)
                if go and busy:
                    return ERROR, None, False
                self.rate_req = wdata & 1
                return OKAY, None, go
            return OKAY, self.rate_req, False
        offset = address & 0x1F
        if write:
            self.words[address] = wdata & register_mask(offset)
            return OKAY, None, False
        return OKAY, self.words[address], False


class RuleError(Exception):
    pass


class DramState:
    """Bank state and command history of one channel, with the rules of each command."""

    def __init__(self, timing: TimingSet):
        self.timing = timing.effective()
        self.open_row = [None] * BANKS
        self.last_act = [None] * BANKS
        self.last_pre = [None] * BANKS
        self.last_refpb = [None] * BANKS
        self.last_read = [None] * BANKS
        self.last_write = [None] * BANKS
        self.last_col_group = [None] * GROUPS
        self.last_col = None
        self.last_any_read = None
        self.last_any_write = None
        self.last_any_pre = None
        self.last_any_refpb = None
        self.acts = []
        self.last_sre = None
        self.last_srx = None
        self.self_refresh = False

    @staticmethod
    def _since(now, then):
        return None if then is None else now - then

    def _at_least(self, now, then, limit, rule):
        gap = self._since(now, then)
        if gap is not None and gap < limit:
            raise RuleError(f"{rule}: {gap} < {limit}")

    def check_row(self, now, command, bank=0):
        t = self.timing
        if self.self_refresh and command != ROW_SRX:
            raise RuleError("self_refresh: row command between SRE and SRX")
        if command == ROW_ACT:
            if self.open_row[bank] is not None:
                raise RuleError("bank_open: ACT to an open bank")
            self._at_least(now, self.last_pre[bank], t.t_rp, "tRP")
            self._at_least(now, self.last_refpb[bank], t.t_rfcpb, "tRFCpb")
            self._at_least(now, self.acts[-1] if self.acts else None, t.t_rrd, "tRRD")
            self._at_least(now, self.acts[-4] if len(self.acts) >= 4 else None, t.t_faw, "tFAW")
            self._at_least(now, self.last_srx, t.t_xs, "tXS")
        elif command in (ROW_PRE, ROW_PREA):
            banks = [bank] if command == ROW_PRE else range(BANKS)
            if command == ROW_PRE and self.open_row[bank] is None:
                raise RuleError("bank_closed: PRE to a closed bank")
            for index in banks:
                if self.open_row[index] is None:
                    continue
                self._at_least(now, self.last_act[index], t.t_ras, "tRAS")
                self._at_least(now, self.last_read[index], t.t_rtp, "tRTP")
                self._at_least(now, self.last_write[index], t.t_wr, "tWR")
        elif command == ROW_REFPB:
            if self.open_row[bank] is not None:
                raise RuleError("bank_open: REFPB to an open bank")
            self._at_least(now, self.last_pre[bank], t.t_rp, "tRP")
            self._at_least(now, self.last_refpb[bank], t.t_rfcpb, "tRFCpb")
            self._at_least(now, self.last_srx, t.t_xs, "tXS")
        elif command == ROW_SRE:
            if any(row is not None for row in self.open_row):
                raise RuleError("bank_open: SRE with an open bank")
            self._at_least(now, self.last_any_pre, t.t_rp, "tRP")
            self._at_least(now, self.last_any_refpb, t.t_rfcpb, "tRFCpb")
        elif command == ROW_SRX:
            if not self.self_refresh:
                raise RuleError("self_refresh: SRX outside self-refresh")
            self._at_least(now, self.last_sre, t.t_ckesr, "tCKESR")
        elif command != ROW_NOP:
            raise RuleError(f"code: row command {command}")

    def check_col(self, now, command, bank, row):
        t = self.timing
        if self.self_refresh:
            raise RuleError("self_refresh: column command between SRE and SRX")
        if command not in (COL_RD, COL_WR, COL_RDS):
            raise RuleError(f"code: column command {command}")
        if self.open_row[bank] is None:
            raise RuleError("bank_closed: column command to a closed bank")
        if row is not None and self.open_row[bank] != row:
            raise RuleError("row: column command to another row")
        self._at_least(now, self.last_act[bank], t.t_rcd, "tRCD")
        self._at_least(now, self.last_col_group[bank >> 2], t.t_ccd_l, "tCCD_L")
        self._at_least(now, self.last_col, t.t_ccd_s, "tCCD_S")
        if command == COL_WR:
            self._at_least(now, self.last_any_read, t.t_rtw, "tRTW")
        else:
            self._at_least(now, self.last_any_write, t.t_wtr, "tWTR")

    def apply_row(self, now, command, bank=0, row=0):
        if command == ROW_ACT:
            self.open_row[bank] = row
            self.last_act[bank] = now
            self.acts = (self.acts + [now])[-4:]
        elif command in (ROW_PRE, ROW_PREA):
            for index in ([bank] if command == ROW_PRE else range(BANKS)):
                self.open_row[index] = None
                self.last_pre[index] = now
            self.last_any_pre = now
        elif command == ROW_REFPB:
            self.last_refpb[bank] = now
            self.last_any_refpb = now
        elif command == ROW_SRE:
            self.self_refresh = True
            self.last_sre = now
        elif command == ROW_SRX:
            self.self_refresh = False
            self.last_srx = now

    def apply_col(self, now, command, bank):
        if command == COL_WR:
            self.last_write[bank] = now
            self.last_any_write = now
        else:
            self.last_read[bank] = now
            self.last_any_read = now
        self.last_col_group[bank >> 2] = now
        self.last_col = now


class RefreshAccount:
    def __init__(self, timing: TimingSet):
        self.timing = timing.effective()
        self.start = None
        self.base_owed = 0
        self.paid = 0
        self.next_bank = 0

    def begin(self, now):
        self.start = now
        self.base_owed = 0
        self.paid = 0

    def stop(self):
        self.start = None
        self.base_owed = 0
        self.paid = 0

    def owed(self, now):
        if self.start is None:
            return 0
        return self.base_owed + (now - self.start) // self.timing.t_refi - self.paid

    def pay(self, now, bank):
        if bank != self.next_bank:
            raise RuleError(f"refresh_order: REFPB {bank}, expected bank {self.next_bank}")
        if self.owed(now) < 1:
            raise RuleError("refresh_owed: REFPB with no refresh owed")
        self.paid += 1
        self.next_bank = (self.next_bank + 1) % BANKS

    def check_limit(self, now):
        if self.owed(now) > self.timing.postpone + 1:
            raise RuleError(f"refresh_limit: {self.owed(now)} refreshes owed")


@dataclass
class Pending:
    request: Request
    arrival: int
    sequence: int
    write_index: int = -1


class TraceChecker:
    """One channel's commands against the rules of the specification."""

    def __init__(self, timing: TimingSet, channel: int = 0, wait_limit: int = WAIT_LIMIT):
        self.channel = channel
        self.wait_limit = wait_limit
        self.errors = []
        self.reset(timing)

    def reset(self, timing: TimingSet):
        self.timing = timing.effective()
        self.dram = DramState(self.timing)
        self.refresh = RefreshAccount(self.timing)
        self.pending = []
        self.sequence = 0
        self.writes_accepted = 0
        self.lines = []
        self.wdata_due = {}
        self.started = False

    def _error(self, cycle, message):
        self.errors.append((cycle, message))

    def rules(self):
        return {message.split(":")[0] for _, message in self.errors}

    def request(self, cycle, word):
        request = Request.decode(word)
        entry = Pending(request, cycle, self.sequence)
        self.sequence += 1
        if request.write:
            entry.write_index = self.writes_accepted
            self.writes_accepted += 1
        if any(item.request.tag == request.tag for item in self.pending):
            self._error(cycle, "duplicate_tag: tag already waiting")
        self.pending.append(entry)

    def line(self, cycle, data):
        self.lines.append(data)

    def step(self, cycle, row=(ROW_NOP, 0, 0), col=(COL_NOP, 0, 0, 0), wdata=(0, 0)):
        row_command, row_bank, row_address = row
        col_command, col_bank, col_address, col_tag = col
        wdata_valid, wdata_value = wdata

        # bus fields
        if row_command == ROW_NOP and (row_bank or row_address):
            self._error(cycle, "nop_fields: row bus not zero on NOP")
        if row_command not in (ROW_NOP, ROW_ACT) and row_address:
            self._error(cycle, "nop_fields: row address not zero")
        if row_command in (ROW_PREA, ROW_SRE, ROW_SRX) and row_bank:
            self._error(cycle, "nop_fields: row bank not zero")
        if col_command == COL_NOP and (col_bank or col_address or col_tag):
            self._error(cycle, "nop_fields: column bus not zero on NOP")
        if not wdata_valid and wdata_value:
            self._error(cycle, "wdata: data not zero without valid")

        # startup
        if not self.started and (row_command != ROW_NOP or col_command != COL_NOP):
            if row_command != ROW_PREA or col_command != COL_NOP:
                self._error(cycle, "startup: first command is not PREA")
            self.started = True

        # one bank, one cycle
        if row_command != ROW_NOP and col_command != COL_NOP:
            if row_command == ROW_PREA or (
                row_command in (ROW_ACT, ROW_PRE, ROW_REFPB) and row_bank == col_bank
            ):
                self._error(cycle, "same_bank: row and column command on one bank")

        # column command
        entry = None
        if col_command != COL_NOP:
            entry = next((item for item in self.pending if item.request.tag == col_tag), None)
            row_of_request = entry.request.row if entry else None
            try:
                self.dram.check_col(cycle, col_command, col_bank, row_of_request)
            except RuleError as error:
                self._error(cycle, str(error))
            if entry is None:
                self._error(cycle, "unknown_tag: column command without a request")
            else:
                self._check_request(cycle, entry, col_command, col_bank, col_address)

        # row command
        if row_command != ROW_NOP:
            try:
                self.dram.check_row(cycle, row_command, row_bank)
                if row_command == ROW_REFPB:
                    self.refresh.pay(cycle, row_bank)
            except RuleError as error:
                self._error(cycle, str(error))

        # state update
        if col_command != COL_NOP:
            self.dram.apply_col(cycle, col_command, col_bank)
        if row_command != ROW_NOP:
            self.dram.apply_row(cycle, row_command, row_bank, row_address)
            if row_command == ROW_PREA and self.refresh.start is None and not self.dram.self_refresh:
                self.refresh.begin(cycle)
            elif row_command == ROW_SRE:
                self.refresh.stop()
            elif row_command == ROW_SRX:
                self.refresh.begin(cycle)
        try:
            self.refresh.check_limit(cycle)
        except RuleError as error:
            self._error(cycle, str(error))

        # write data
        expected = self.wdata_due.pop(cycle, None)
        if expected is None:
            if wdata_valid:
                self._error(cycle, "wdata: data valid without a write")
        elif not wdata_valid:
            self._error(cycle, "wdata: write data missing")
        elif wdata_value != expected:
            self._error(cycle, "wdata: write data is not the bound line")

        # waiting time
        for item in self.pending:
            if cycle - item.arrival > self.wait_limit:
                self._error(cycle, f"wait: tag {item.request.tag:#x} waited too long")
                item.arrival = cycle

    def _check_request(self, cycle, entry, command, bank, column):
        request = entry.request
        if command != request.command:
            self._error(cycle, "command: wrong column command for the request")
        if bank != request.bank or column != request.column:
            self._error(cycle, "address: bank or column differs from the request")
        for item in self.pending:
            if item.sequence < entry.sequence and item.request.bank == request.bank \
                    and item.request.row == request.row:
                self._error(cycle, "order: served ahead of an older request to its bank and row")
                break
        if request.write:
            if entry.write_index >= len(self.lines):
                self._error(cycle, "binding: write issued before its line arrived")
            else:
                self.wdata_due[cycle + self.timing.wl] = self.lines[entry.write_index]
        self.pending.remove(entry)

    def finish(self, cycle):
        for item in self.pending:
            self._error(cycle, f"lost: tag {item.request.tag:#x} never served")
        for due in self.wdata_due:
            self._error(due, "wdata: write data never seen")


@dataclass
class WindowEntry:
    request: Request
    arrival: int
    sequence: int
    write_index: int


class ChannelScheduler:
    """A plain cycle model of one channel that issues only legal commands.

    It has no pipeline, so its latencies are lower bounds for the RTL."""

    def __init__(self, timing: TimingSet, window_depth: int = 48):
        self.timing = timing.effective()
        self.window_depth = window_depth
        self.dram = DramState(self.timing)
        self.refresh = RefreshAccount(self.timing)
        self.window = []
        self.sequence = 0
        self.writes = 0
        self.lines = 0
        self.direction = COL_RD
        self.direction_since = 0
        self.wdata_due = {}
        self.started = False

    def can_accept(self) -> bool:
        return len(self.window) < self.window_depth

    def accept(self, cycle, request: Request):
        index = -1
        if request.write:
            index = self.writes
            self.writes += 1
        if not self.window:
            self.direction = COL_WR if request.write else COL_RD
            self.direction_since = cycle
        self.window.append(WindowEntry(request, cycle, self.sequence, index))
        self.sequence += 1

    def accept_line(self):
        self.lines += 1

    def _column_ready(self, entry, cycle, blocked):
        request = entry.request
        if request.bank in blocked:
            return False
        if request.write and entry.write_index >= self.lines:
            return False
        for other in self.window:
            if other.sequence < entry.sequence and other.request.bank == request.bank \
                    and other.request.row == request.row:
                return False
        try:
            self.dram.check_col(cycle, request.command, request.bank, request.row)
        except RuleError:
            return False
        return True

    def step(self, cycle):
        """Returns the row command, the column command and the write data of this cycle."""
        row = (ROW_NOP, 0, 0)
        col = (COL_NOP, 0, 0, 0)
        if not self.started:
            self.started = True
            self.dram.apply_row(cycle, ROW_PREA)
            self.refresh.begin(cycle)
            return (ROW_PREA, 0, 0), col, self._wdata(cycle)

        # refresh close request
        blocked = set()
        owed = self.refresh.owed(cycle)
        if owed >= self.refresh.timing.postpone:
            blocked.add(self.refresh.next_bank)

        # direction
        waiting_writes = [e for e in self.window if e.request.write]
        waiting_reads = [e for e in self.window if not e.request.write]
        current = waiting_writes if self.direction == COL_WR else waiting_reads
        other = waiting_reads if self.direction == COL_WR else waiting_writes
        if other and (not current or cycle - max(other[0].arrival, self.direction_since)
                      >= self.timing.dir_wait):
            self.direction = COL_RD if self.direction == COL_WR else COL_WR
            self.direction_since = cycle
            current = other

        # column command
        for entry in current:
            if self._column_ready(entry, cycle, blocked):
                request = entry.request
                col = (request.command, request.bank, request.column, request.tag)
                self.dram.apply_col(cycle, request.command, request.bank)
                if request.write:
                    self.wdata_due[cycle + self.timing.wl] = entry.write_index
                self.window.remove(entry)
                break
        column_bank = col[1] if col[0] != COL_NOP else None

        # row command
        candidates = []
        bank = self.refresh.next_bank
        if owed >= 1 and self.dram.open_row[bank] is None:
            candidates.append((ROW_REFPB, bank, 0))
        if owed >= self.refresh.timing.postpone and self.dram.open_row[bank] is not None:
            candidates.append((ROW_PRE, bank, 0))
        for entry in self.window:
            request = entry.request
            if request.bank in blocked:
                continue
            open_row = self.dram.open_row[request.bank]
            if open_row is None:
                candidates.append((ROW_ACT, request.bank, request.row))
            elif open_row != request.row and not any(
                    e.request.bank == request.bank and e.request.row == open_row
                    for e in self.window):
                candidates.append((ROW_PRE, request.bank, 0))
        for command, bank, address in candidates:
            if bank == column_bank:
                continue
            try:
                self.dram.check_row(cycle, command, bank)
            except RuleError:
                continue
            if command == ROW_REFPB:
                self.refresh.pay(cycle, bank)
            self.dram.apply_row(cycle, command, bank, address)
            row = (command, bank, address if command == ROW_ACT else 0)
            break
        return row, col, self._wdata(cycle)

    def _wdata(self, cycle):
        index = self.wdata_due.pop(cycle, None)
        return (0, 0) if index is None else (1, index)


def simulate(timing: TimingSet, streams, cycles: int, channel: int = 0, window_depth: int = 48):
    """Runs the scheduler on one channel's request stream and checks its trace.

    streams is a list of (offer cycle, Request). Lines are offered with their writes."""
    scheduler = ChannelScheduler(timing, window_depth)
    checker = TraceChecker(timing, channel)
    queue = list(streams)
    trace = []
    line_of_write = []
    for cycle in range(cycles):
        if queue and queue[0][0] <= cycle and scheduler.can_accept():
            _, request = queue.pop(0)
            scheduler.accept(cycle, request)
            checker.request(cycle, request.encode())
            if request.write:
                data = line_data(channel, request.tag)
                line_of_write.append(data)
                scheduler.accept_line()
                checker.line(cycle, data)
        row, col, (valid, index) = scheduler.step(cycle)
        wdata = (1, line_of_write[index]) if valid else (0, 0)
        checker.step(cycle, row, col, wdata)
        trace.append((cycle, row, col, wdata))
        if not queue and not scheduler.window and not scheduler.wdata_due:
            break
    checker.finish(len(trace))
    return trace, checker
