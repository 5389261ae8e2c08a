import random
import sys
from dataclasses import replace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
from pinyon_model import (  # noqa: E402
    COL_RD, COL_RDS, COL_WR, CTRL, ERROR, FULL_RATE_RESET, HTRANS_BUSY, HTRANS_IDLE,
    LOW_RATE_RESET, OKAY, ROW_ACT, ROW_PRE, ROW_PREA, ROW_REFPB, ROW_SRE, ROW_SRX, STATUS,
    TIMING_SET_BITS, RegisterFile, Request, TimingSet, TraceChecker, line_data, simulate,
)

SMALL = replace(
    FULL_RATE_RESET, t_rcd=3, t_rp=3, t_ras=6, t_rrd=2, t_faw=8, t_ccd_l=2, t_ccd_s=1, t_rtw=3,
    t_wtr=2, t_rtp=2, t_wr=4, wl=2, t_rfcpb=5, t_xs=5, t_ckesr=3, t_refi=1000, postpone=2,
)


def read(bank, row, column, tag, sev=False):
    return Request(write=False, bank=bank, row=row, column=column, tag=tag, sev=sev)


def write(bank, row, column, tag):
    return Request(write=True, bank=bank, row=row, column=column, tag=tag)


def run(events, timing=SMALL, wait_limit=4096):
    """events: (cycle, kind, value) with kind request, line, row, col or wdata."""
    checker = TraceChecker(timing, wait_limit=wait_limit)
    last = max(cycle for cycle, _, _ in events)
    for cycle in range(last + 1):
        row = (0, 0, 0)
        col = (0, 0, 0, 0)
        wdata = (0, 0)
        for when, kind, value in events:
            if when != cycle:
                continue
            if kind == "request":
                checker.request(cycle, value.encode())
            elif kind == "line":
                checker.line(cycle, value)
            elif kind == "row":
                row = value
            elif kind == "col":
                col = value
            elif kind == "wdata":
                wdata = value
        checker.step(cycle, row, col, wdata)
    checker.finish(last + 1)
    return checker


def column(request):
    return (request.command, request.bank, request.column, request.tag)


R1 = read(1, 5, 3, 0x11)
W1 = write(1, 5, 4, 0x12)
LINE = line_data(0, 0x12)

GOOD = [
    (0, "row", (ROW_PREA, 0, 0)),
    (1, "request", R1),
    (2, "request", W1),
    (2, "line", LINE),
    (4, "row", (ROW_ACT, 1, 5)),
    (7, "col", column(R1)),
    (10, "col", column(W1)),
    (12, "wdata", (1, LINE)),
    (14, "row", (ROW_PRE, 1, 0)),
]


def edit(events, remove=(), add=()):
    kept = [event for event in events if event not in remove]
    return kept + list(add)


def test_request_word_fields():
    request = Request(write=True, sev=True, bank=0xB, row=0x1ABCD, column=0x155, tag=0xDEADBEEF)
    word = request.encode()
    assert word >> 63 == 1
    assert (word >> 62) & 1 == 1
    assert (word >> 58) & 0xF == 0xB
    assert (word >> 41) & 0x1FFFF == 0x1ABCD
    assert (word >> 32) & 0x1FF == 0x155
    assert word & 0xFFFFFFFF == 0xDEADBEEF
    assert Request.decode(word) == request
    assert request.group == 2
    assert request.command == COL_WR
    assert read(0, 0, 0, 0, sev=True).command == COL_RDS
    assert read(0, 0, 0, 0).command == COL_RD


def test_line_data_depends_on_channel_and_tag():
    assert line_data(0, 1) != line_data(1, 1)
    assert line_data(0, 1) != line_data(0, 2)
    assert line_data(0, 5) == line_data(0, 5)
    assert line_data(0, 0) & 0xFFFFFFFF == 0


def test_reset_registers_match_the_register_table():
    full = FULL_RATE_RESET.registers()
    low = LOW_RATE_RESET.registers()
    assert full[0] == 14 | 14 << 8 | 30 << 16 | 4 << 24
    assert full[2] == 8 | 4 << 8 | 20 << 16 | 6 << 24
    assert full[4] == 224 | 8 << 16
    assert full[6] == 24 | 8 << 8
    assert low[3] == 30 | 32 << 8 | 4 << 16
    assert TimingSet.from_registers(full) == FULL_RATE_RESET


def test_effective_values():
    raw = replace(SMALL, t_rcd=0, wl=1, postpone=0, t_refi=0)
    effective = raw.effective()
    assert effective.t_rcd == 1
    assert effective.wl == 2
    assert effective.postpone == 1
    assert effective.t_refi == 1
    assert replace(SMALL, wl=0).effective().wl == 2


def test_packing_matches_the_package_struct():
    assert TIMING_SET_BITS == 173
    packed = replace(SMALL, t_rcd=0xA5, write_low=0x3F).pack()
    assert packed >> (TIMING_SET_BITS - 8) == 0xA5
    assert packed & 0x3F == 0x3F


def test_register_file_reset_values_and_reserved_bits():
    registers = RegisterFile()
    assert registers.access(0x000, False) == (OKAY, FULL_RATE_RESET.registers()[0], False)
    assert registers.access(0x030, False)[1] == LOW_RATE_RESET.registers()[4]
    assert registers.access(CTRL, False)[1] == 0
    assert registers.access(0x008, True, wdata=0xFFFFFFFF)[0] == OKAY
    assert registers.access(0x008, False)[1] == 0x1FFFFFFF
    assert registers.access(0x018, True, wdata=0xFFFFFFFF)[0] == OKAY
    assert registers.access(0x018, False)[1] == 0x3F3F
    assert registers.access(CTRL, True, wdata=0xFFFFFEFF)[0] == OKAY
    assert registers.access(CTRL, False)[1] == 1


@pytest.mark.parametrize("address, write, size", [
    (0x01C, False, 2), (0x048, True, 2), (0xFFC, False, 2), (0x000, False, 1),
    (0x000, True, 3), (0x002, False, 2), (0x041, True, 2), (STATUS, True, 2),
])
def test_register_file_errors_change_nothing(address, write, size):
    registers = RegisterFile()
    before = dict(registers.words)
    response, _, go = registers.access(address, write, size=size, wdata=0xFFFFFFFF)
    assert response == ERROR
    assert not go
    assert registers.words == before
    assert registers.rate_req == 0


def test_go_while_busy_is_an_error():
    registers = RegisterFile()
    assert registers.access(CTRL, True, wdata=0x101) == (OKAY, None, True)
    assert registers.access(CTRL, True, wdata=0x100, busy=True) == (ERROR, None, False)
    assert registers.rate_req == 1


def test_idle_busy_and_deselected_transfers_do_nothing():
    registers = RegisterFile()
    before = dict(registers.words)
    assert registers.access(0x01C, False, trans=HTRANS_IDLE)[0] == OKAY
    assert registers.access(0x000, True, wdata=0, trans=HTRANS_BUSY)[0] == OKAY
    assert registers.access(0x000, True, wdata=0, select=False)[0] == OKAY
    assert registers.words == before


def test_good_trace_passes():
    assert run(GOOD).errors == []


BAD_TRACES = {
    "tRCD": edit(GOOD, remove=[(7, "col", column(R1))], add=[(6, "col", column(R1))]),
    "tRP": edit(GOOD, remove=[(4, "row", (ROW_ACT, 1, 5))], add=[(2, "row", (ROW_ACT, 1, 5))]),
    "tRAS": edit(GOOD, add=[(8, "row", (ROW_ACT, 2, 9)), (12, "row", (ROW_PRE, 2, 0))]),
    "tRRD": edit(GOOD, add=[(5, "row", (ROW_ACT, 2, 9))]),
    "tWR": edit(GOOD, remove=[(14, "row", (ROW_PRE, 1, 0))], add=[(13, "row", (ROW_PRE, 1, 0))]),
    "tRTP": [(0, "row", (ROW_PREA, 0, 0)), (1, "request", R1), (4, "row", (ROW_ACT, 1, 5)),
             (10, "col", column(R1)), (11, "row", (ROW_PRE, 1, 0))],
    "tRTW": edit(GOOD, remove=[(10, "col", column(W1)), (12, "wdata", (1, LINE))],
                 add=[(9, "col", column(W1)), (11, "wdata", (1, LINE))]),
    "bank_closed": edit(GOOD, remove=[(4, "row", (ROW_ACT, 1, 5))]),
    "bank_open": edit(GOOD, add=[(9, "row", (ROW_ACT, 1, 6))]),
    "row": edit(GOOD, remove=[(4, "row", (ROW_ACT, 1, 5))], add=[(4, "row", (ROW_ACT, 1, 6))]),
    "same_bank": edit(GOOD, add=[(7, "row", (ROW_ACT, 1, 7))]),
    "nop_fields": edit(GOOD, add=[(3, "row", (0, 2, 0))]),
    "startup": edit(GOOD, remove=[(0, "row", (ROW_PREA, 0, 0))]),
    "wdata": edit(GOOD, remove=[(12, "wdata", (1, LINE))], add=[(12, "wdata", (1, LINE ^ 1))]),
    "binding": edit(GOOD, remove=[(2, "line", LINE)], add=[(11, "line", LINE)]),
    "unknown_tag": edit(GOOD, add=[(9, "col", (COL_RD, 1, 3, 0x99))]),
    "command": edit(GOOD, remove=[(7, "col", column(R1))], add=[(7, "col", (COL_RDS, 1, 3, 0x11))]),
    "address": edit(GOOD, remove=[(7, "col", column(R1))], add=[(7, "col", (COL_RD, 1, 8, 0x11))]),
    "lost": edit(GOOD, remove=[(7, "col", column(R1))]),
    "wait": edit(GOOD, remove=[(7, "col", column(R1))], add=[(400, "col", column(R1))]),
}


@pytest.mark.parametrize("rule", sorted(BAD_TRACES))
def test_each_rule_fails_on_a_bad_trace(rule):
    checker = run(BAD_TRACES[rule], wait_limit=300)
    assert rule in checker.rules(), checker.errors


def bank_trace(extra):
    return [(0, "row", (ROW_PREA, 0, 0))] + extra


@pytest.mark.parametrize("rule, extra", [
    ("tFAW", [(4, "row", (ROW_ACT, 0, 1)), (6, "row", (ROW_ACT, 1, 1)), (8, "row", (ROW_ACT, 2, 1)),
              (10, "row", (ROW_ACT, 3, 1)), (12, "row", (ROW_ACT, 4, 1))]),
    ("tCCD_L", [(4, "request", read(0, 1, 0, 1)), (4, "request", read(1, 1, 0, 2)),
                (4, "row", (ROW_ACT, 0, 1)), (6, "row", (ROW_ACT, 1, 1)),
                (10, "col", (COL_RD, 0, 0, 1)), (11, "col", (COL_RD, 1, 0, 2))]),
    ("tCCD_S", [(4, "request", read(0, 1, 0, 1)), (4, "request", read(4, 1, 0, 2)),
                (4, "row", (ROW_ACT, 0, 1)), (6, "row", (ROW_ACT, 4, 1)),
                (10, "col", (COL_RD, 0, 0, 1)), (11, "col", (COL_RD, 4, 0, 2))]),
    ("tWTR", [(1, "request", write(0, 1, 0, 1)), (1, "line", line_data(0, 1)),
              (1, "request", read(4, 1, 0, 2)), (4, "row", (ROW_ACT, 0, 1)), (6, "row", (ROW_ACT, 4, 1)),
              (10, "col", (COL_WR, 0, 0, 1)), (11, "col", (COL_RD, 4, 0, 2)),
              (12, "wdata", (1, line_data(0, 1)))]),
    ("tRFCpb", [(4, "row", (ROW_REFPB, 0, 0)), (6, "row", (ROW_ACT, 0, 1))]),
    ("tXS", [(4, "row", (ROW_SRE, 0, 0)), (8, "row", (ROW_SRX, 0, 0)), (10, "row", (ROW_ACT, 0, 1))]),
    ("tCKESR", [(4, "row", (ROW_SRE, 0, 0)), (6, "row", (ROW_SRX, 0, 0))]),
    ("self_refresh", [(4, "row", (ROW_SRE, 0, 0)), (6, "row", (ROW_ACT, 0, 1))]),
    ("refresh_order", [(4, "row", (ROW_REFPB, 3, 0))]),
    ("order", [(1, "request", read(2, 7, 0, 1)), (2, "request", read(2, 7, 1, 2)),
               (4, "row", (ROW_ACT, 2, 7)), (7, "col", (COL_RD, 2, 1, 2)), (8, "col", (COL_RD, 2, 0, 1))]),
])
def test_each_bank_rule_fails_on_a_bad_trace(rule, extra):
    timing = SMALL
    if rule in ("tRFCpb", "refresh_order"):
        timing = replace(SMALL, t_refi=2)
    elif rule == "tFAW":
        timing = replace(SMALL, t_faw=10)
    elif rule == "tCCD_S":
        timing = replace(SMALL, t_ccd_s=2)
    checker = run(bank_trace(extra), timing=timing)
    assert rule in checker.rules(), checker.errors


def test_refresh_accounting():
    timing = replace(SMALL, t_refi=10, postpone=1)
    good = bank_trace([(10, "row", (ROW_REFPB, 0, 0)), (20, "row", (ROW_REFPB, 1, 0)),
                       (30, "row", (ROW_REFPB, 2, 0))])
    assert run(good, timing=timing).errors == []
    early = bank_trace([(5, "row", (ROW_REFPB, 0, 0))])
    assert "refresh_owed" in run(early, timing=timing).rules()
    late = bank_trace([(31, "row", (ROW_REFPB, 0, 0))])
    assert "refresh_limit" in run(late, timing=timing).rules()


def test_self_refresh_clears_owed_refreshes():
    timing = replace(SMALL, t_refi=10, postpone=1)
    trace = bank_trace([(25, "row", (ROW_SRE, 0, 0)), (200, "row", (ROW_SRX, 0, 0)),
                        (210, "row", (ROW_REFPB, 0, 0))])
    assert run(trace, timing=timing).errors == []


def test_scheduler_streams_one_column_command_per_cycle():
    timing = replace(FULL_RATE_RESET, t_ccd_l=4)
    stream = make_cases.workload_stream(0, random.Random(3))
    requests = [(0, Request.decode(entry & ((1 << 64) - 1))) for entry in stream.entries]
    trace, checker = simulate(timing, requests, 6000)
    assert checker.errors == []
    columns = [cycle for cycle, _, col, _ in trace if col[0]]
    reads = columns[16 + 32:16 + 256 - 32]
    assert reads[-1] - reads[0] + 1 == len(reads)


def test_scheduler_passes_the_checker_on_random_traffic():
    rng = random.Random(7)
    requests = []
    for index in range(400):
        bank = rng.randrange(16)
        requests.append((index // 2, Request(write=rng.random() < 0.4, bank=bank,
                                             row=rng.randrange(3), column=rng.randrange(512),
                                             tag=index, sev=rng.random() < 0.1)))
    trace, checker = simulate(replace(SMALL, t_refi=60), requests, 20000)
    assert checker.errors == []
    assert sum(1 for _, _, col, _ in trace if col[0]) == 400


def test_directed_stream_passes_the_checker():
    timing = make_cases.TIMING_CASES["latency"][0]
    stream = make_cases.directed_stream(0)
    requests = [(0, Request.decode(entry & ((1 << 64) - 1))) for entry in stream.entries]
    trace, checker = simulate(timing, requests, 20000)
    assert checker.errors == []
    assert sum(1 for _, _, col, _ in trace if col[0]) == len(requests)


def test_directed_set_makes_the_rules_bind():
    timing = make_cases.TIMING_CASES["latency"][0].effective()
    assert timing.dir_hold > max(timing.t_rtw, timing.t_wtr)
    assert timing.t_wr > timing.wl
    assert timing.t_faw > 4 * timing.t_rrd
    assert timing.t_ras - timing.t_rcd > 32
    assert timing.miss_age >= 128
    assert timing.dir_wait > 2 * timing.write_high
    rate_new = make_cases.TIMING_CASES["rate_new"][0]
    assert rate_new.t_ckesr > 64


@pytest.mark.parametrize("name", sorted(make_cases.TIMING_CASES))
def test_timing_cases_keep_the_programming_rules(name):
    for timing in make_cases.TIMING_CASES[name]:
        assert timing.programming_faults() == []


def test_programming_rules_catch_a_short_write_recovery():
    assert any("tWR" in fault for fault in replace(SMALL, t_wr=4, wl=4).programming_faults())
    assert any("tWR" in fault for fault in replace(SMALL, t_wr=1, wl=0).programming_faults())
    assert replace(SMALL, t_wr=3, wl=1).programming_faults() == []
    assert any("dir_hold" in fault for fault in replace(SMALL, dir_hold=3).programming_faults())
    assert FULL_RATE_RESET.programming_faults() == []
    assert LOW_RATE_RESET.programming_faults() == []


def test_generated_cases_are_current(tmp_path):
    sys_argv = sys.argv
    sys.argv = ["make_cases.py", "--out", str(tmp_path)]
    try:
        make_cases.main()
    finally:
        sys.argv = sys_argv
    for generated in tmp_path.iterdir():
        committed = ROOT / "tests" / "cases" / generated.name
        assert committed.read_text() == generated.read_text(), f"{committed} is stale, run model/make_cases.py"
