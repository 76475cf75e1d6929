# =============================================================================
# test_model.py  Unit tests of the shaper model and trace checker
# =============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CHECKER = ROOT / "model" / "check_trace.py"

sys.path.insert(0, str(ROOT / "model"))

import hts_model as model
from hts_model import Access, Charge, Refill, Shaper


def configured(*writes):
    shaper = Shaper()
    for table, row, data in writes:
        shaper.write(table, row, data)
    return shaper


def run_checker(path):
    result = subprocess.run([sys.executable, str(CHECKER), str(path)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.splitlines()


def edited_case(tmp_path, name, drop=(), add=()):
    lines = [line for line in (CASES / name).read_text().splitlines() if line not in drop]
    lines.extend(add)
    path = tmp_path / name
    path.write_text("\n".join(lines) + "\n")
    return path


# -----------------------------------------------------------------------------
# Charges
# -----------------------------------------------------------------------------

def test_charge_cost_adds_port_overhead():
    shaper = configured((7, 5, 24))
    assert shaper.charge_cost(5, 64) == 1408
    assert shaper.charge_cost(4, 64) == 1024


def test_charge_subtracts_from_all_four_buckets():
    shaper = configured((7, 5, 24), (0, 300, 5000), (1, 300, 1000), (3, 9, 1400), (5, 5, 2000))
    word = shaper.charge(300, 9, 5, 64)

    assert shaper.read(0, 300) == 3592
    assert shaper.read(1, 300) == 0xFFFFFE68
    assert shaper.read(3, 9) == 0xFFFFFFF8
    assert shaper.read(5, 5) == 592
    assert word == 0x096049


def test_charge_is_held_at_credit_floor():
    shaper = configured((3, 40, 0x80000100), (5, 2, 0x80000000))
    shaper.charge(0, 40, 2, 100)

    assert shaper.evcs[40].credit == -(1 << 31)
    assert shaper.read(3, 40) == 0x80000000
    assert shaper.read(5, 2) == 0x80000000
    assert shaper.read(0, 0) == 0xFFFFF9C0


def test_largest_charge():
    shaper = configured((7, 15, 0xFF))
    assert shaper.charge_cost(15, 16383) == 266208


def test_charge_out_of_range_is_refused():
    with pytest.raises(ValueError):
        Shaper().charge(1024, 0, 0, 64)
    with pytest.raises(ValueError):
        Shaper().charge(0, 0, 0, 16384)


# -----------------------------------------------------------------------------
# Revisions
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("revision", [1, 2])
def test_overhead_is_unsigned_before_revision_3(revision):
    shaper = Shaper(revision)
    shaper.write(7, 3, 0x80)
    shaper.write(7, 4, 0xFF)
    assert shaper.charge_cost(3, 0) == 16 * 128
    assert shaper.charge_cost(4, 16383) == 16 * 16638


@pytest.mark.parametrize("overhead, length, cost_bytes", [
    (0x80, 0, 0), (0x80, 1, 0), (0x80, 127, 0), (0x80, 128, 0), (0x80, 129, 1), (0x80, 16383, 16255),
    (0xFF, 0, 0), (0xFF, 1, 0), (0xFF, 2, 1),
    (0x00, 0, 0), (0x00, 16383, 16383),
    (0x01, 16256, 16257), (0x01, 16257, 16258), (0x01, 16383, 16384),
    (0x7F, 16256, 16383), (0x7F, 16257, 16384), (0x7F, 16300, 16427), (0x7F, 16383, 16510),
])
def test_signed_overhead_at_revision_3(overhead, length, cost_bytes):
    shaper = Shaper(3)
    shaper.write(7, 9, overhead)
    assert shaper.charge_cost(9, length) == 16 * cost_bytes


def test_top_length_with_overhead_127_is_charged_in_full():
    shaper = Shaper(3)
    shaper.write(7, 2, 0x7F)
    word = shaper.charge(700, 30, 2, 16300)

    for table, row in ((0, 700), (1, 700), (3, 30), (5, 2)):
        assert shaper.read(table, row) == -262832 & 0xFFFFFFFF
    assert word & 0b111 == 0


def test_charge_below_zero_bytes_leaves_credit():
    shaper = Shaper(3)
    for table, row in ((0, 12), (1, 12), (3, 12), (5, 6)):
        shaper.write(table, row, 100)
    shaper.write(7, 6, 0x80)
    word = shaper.charge(12, 12, 6, 127)

    for table, row in ((0, 12), (1, 12), (3, 12), (5, 6)):
        assert shaper.read(table, row) == 100
    assert word & 0b111 == 0b111


def test_signed_overhead_reads_back_raw_byte():
    shaper = Shaper(3)
    shaper.write(7, 1, 0xFFFF_FFFF_FFFF_FF80)
    assert shaper.read(7, 1) == 0x80
    assert shaper.overhead_bytes(1) == -128


def test_new_signed_overhead_applies_from_next_charge():
    shaper = Shaper(3)
    shaper.perform(1, Access(True, 7, 1, 0x7F))
    shaper.perform(3, Charge(0, 0, 1, 10))
    shaper.perform(5, Access(True, 7, 1, 0xF6))
    shaper.perform(7, Charge(0, 0, 1, 10))
    shaper.perform(9, Charge(0, 0, 1, 11))
    assert shaper.read(5, 1) == -16 * (137 + 0 + 1) & 0xFFFFFFFF


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        Shaper(4)


# -----------------------------------------------------------------------------
# Refill
# -----------------------------------------------------------------------------

def test_refill_saturates_at_burst_limit():
    shaper = configured((2, 3, 0x0002_0100_0003_1000), (0, 3, 700), (1, 3, 100))
    shaper.refill(3)

    assert shaper.read(0, 3) == 768
    assert shaper.read(1, 3) == 356


def test_refill_lowers_credit_above_burst_limit():
    shaper = configured((2, 3, 0x0002_0000_0002_0000), (0, 3, 5000), (1, 3, 0x7FFFFFFF))
    shaper.refill(3)

    assert shaper.read(0, 3) == 512
    assert shaper.read(1, 3) == 512


def test_refill_sum_does_not_overflow():
    shaper = configured(
        (2, 255, 0xFFFF_FFFF_FFFF_FFFF),
        (0, 255, 0x7FFFFFFF),
        (1, 255, 0x7FFFFFF0),
        (4, 255, 0x00FFFFFF_00FFFFFF),
        (3, 255, 0x7FFFFFFF),
    )
    shaper.refill(255)

    assert shaper.read(0, 255) == 0x00FFFF00
    assert shaper.read(1, 255) == 0x00FFFF00
    assert shaper.read(3, 255) == 0x0FFFFFF0


def test_evc_burst_is_in_bytes():
    shaper = configured((4, 17, 0x0000000A_000003E8))
    shaper.refill(17)
    assert shaper.read(3, 17) == 160


def test_refill_from_floor():
    shaper = configured((6, 0, 0x0001_0040), (5, 0, 0x80000000))
    shaper.refill(0)
    assert shaper.read(5, 0) == 0x80000040


def test_refill_covers_row_in_every_bank():
    writes = [(2, queue, 0x0001_0010_0001_0020) for queue in (7, 263, 519, 775, 8)]
    shaper = configured(*writes)
    shaper.refill(7)

    assert [shaper.read(0, queue) for queue in (7, 263, 519, 775, 8)] == [32, 32, 32, 32, 0]
    assert [shaper.read(1, queue) for queue in (7, 263, 519, 775, 8)] == [16, 16, 16, 16, 0]


def test_refill_of_row_refills_port_row_mod_16():
    shaper = configured((6, 5, 0x0001_0003))
    shaper.refill(5)
    shaper.refill(4)
    shaper.refill(21)
    shaper.refill(22)
    assert shaper.read(5, 5) == 6


def test_sweep_row_wraps():
    shaper = Shaper()
    assert shaper.sweep_row == 0
    shaper.refill(254)
    assert shaper.sweep_row == 255
    shaper.refill(255)
    assert shaper.sweep_row == 0


# -----------------------------------------------------------------------------
# Eligibility and status words
# -----------------------------------------------------------------------------

def test_zero_credit_is_not_eligible():
    shaper = configured((0, 1, 1), (1, 1, 1), (3, 2, 1))
    assert shaper.queue_eligible(1)
    assert shaper.evcs[2].eligible
    assert not shaper.ports[0].eligible


def test_queue_needs_committed_and_peak_credit():
    shaper = configured((0, 1, 1000), (1, 1, 0), (0, 2, 0), (1, 2, 1000))
    assert not shaper.queue_eligible(1)
    assert not shaper.queue_eligible(2)


def test_charge_word_layout():
    assert model.charge_word(0x3FF, 0xFF, True, True, True) == 0x1FFFFF
    assert model.charge_word(0x200, 0x01, False, True, False) == 0x10000A
    assert model.charge_word(1, 0, True, False, False) == 0x000804


def test_charge_word_from_shaper():
    shaper = configured((0, 1023, 5000), (1, 1023, 5000), (3, 255, 5000), (5, 15, 5000))
    assert shaper.charge(1023, 255, 15, 64) == 0x1FFFFF
    assert shaper.charge(1023, 255, 15, 300) == 0x1FFFF8


def test_sweep_word_layout():
    assert model.sweep_word(0xFF, 0xF, True, 15, True) == 0x83FFFF
    assert model.sweep_word(0x12, 0x4, False, 2, False) == 0x804904
    assert model.sweep_word(0, 0, False, 0, False) == 0x800000


def test_sweep_word_from_shaper():
    writes = [(2, queue, 0x0001_0010_0001_0010) for queue in (0x012, 0x212, 0x312)]
    writes.append((0, 0x212, 100))
    writes.append((1, 0x212, 100))
    writes.append((1, 0x012, -100 & 0xFFFFFFFF))
    shaper = configured(*writes)

    assert shaper.refill(0x12) == 0x804B04
    assert shaper.read(0, 0x212) == 116
    assert shaper.read(1, 0x012) == 0xFFFFFFAC


def test_sweep_word_reports_port_and_evc():
    shaper = configured((4, 0x21, 0x00000001_00000005), (6, 1, 0x0001_0001))
    assert shaper.refill(0x21) == 0x808423


def test_word_fields_and_differences():
    assert model.word_fields(0x804904)["ROW"] == 0x12
    assert model.word_fields(0x804904)["QELIG"] == 0x4
    assert model.word_fields(0x1FFFFF)["QUEUE"] == 0x3FF
    assert model.differing_fields(0x01E1ED, 0x01E1E9) == ["QELIG"]
    assert model.differing_fields(0x800000, 0x000000) == ["TYPE"]
    assert model.differing_fields(0x800000, 0xC00000) == ["RSVD"]


# -----------------------------------------------------------------------------
# Configuration tables
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("table, row, readback", [
    (0, 1000, 0x00000000_FFFFFFFF),
    (1, 1000, 0x00000000_FFFFFFFF),
    (2, 1000, 0xFFFFFFFF_FFFFFFFF),
    (3, 200, 0x00000000_FFFFFFFF),
    (4, 200, 0x00FFFFFF_00FFFFFF),
    (5, 10, 0x00000000_FFFFFFFF),
    (6, 10, 0x00000000_FFFFFFFF),
    (7, 10, 0x00000000_000000FF),
])
def test_unused_bits_read_as_zero(table, row, readback):
    shaper = configured((table, row, 0xFFFFFFFF_FFFFFFFF))
    assert shaper.read(table, row) == readback


def test_queue_parameter_fields():
    shaper = configured((2, 77, 0x1111_2222_3333_4444))
    assert (shaper.committed[77].rate, shaper.committed[77].burst) == (0x4444, 0x3333)
    assert (shaper.peak[77].rate, shaper.peak[77].burst) == (0x2222, 0x1111)
    assert shaper.committed[77].limit == 0x3333 * 256


def test_evc_and_port_parameter_fields():
    shaper = configured((4, 3, 0xAA123456_BB654321), (6, 3, 0x99999999_55556666), (7, 3, 0x1234))
    assert (shaper.evcs[3].rate, shaper.evcs[3].burst) == (0x654321, 0x123456)
    assert shaper.evcs[3].limit == 0x123456 * 16
    assert (shaper.ports[3].rate, shaper.ports[3].burst) == (0x6666, 0x5555)
    assert shaper.overhead[3] == 0x34


def test_credit_words_are_twos_complement():
    shaper = configured((0, 4, 0xFFFFFFFF), (3, 4, 0x80000000), (5, 4, 0x7FFFFFFF))
    assert shaper.committed[4].credit == -1
    assert shaper.evcs[4].credit == -(1 << 31)
    assert shaper.ports[4].credit == (1 << 31) - 1


def test_row_bits_above_table_size_are_ignored():
    shaper = configured((3, 265, 11), (5, 31, 12), (7, 16, 13), (0, 1023, 14), (6, 1023, 15))
    assert shaper.read(3, 9) == 11
    assert shaper.read(5, 15) == 12
    assert shaper.read(7, 0) == 13
    assert shaper.read(0, 1023) == 14
    assert shaper.read(6, 15) == 15
    assert shaper.read(3, 521) == 11


def test_reset_clears_every_table():
    shaper = configured((0, 5, 1), (2, 5, 1), (4, 5, 1), (5, 5, 1), (6, 5, 1), (7, 5, 1))
    shaper.refill(9)
    shaper.reset()
    assert all(shaper.read(table, 5) == 0 for table in range(8))
    assert shaper.sweep_row == 0


# -----------------------------------------------------------------------------
# Order of operations
# -----------------------------------------------------------------------------

def test_charge_then_refill_of_one_row():
    shaper = Shaper()
    shaper.perform(1, Access(True, 2, 40, 0x0001_0064_0001_0064))
    shaper.perform(3, Access(True, 0, 40, 200))
    shaper.perform(5, Access(True, 1, 40, 200))
    shaper.perform(7, Charge(40, 0, 0, 5))
    shaper.perform(8, Refill(40))
    assert shaper.perform(9, Access(False, 0, 40)) == 220


def test_refill_then_charge_of_one_row():
    shaper = Shaper()
    shaper.perform(1, Access(True, 2, 40, 0x0001_0064_0001_0064))
    shaper.perform(3, Access(True, 0, 40, 200))
    shaper.perform(5, Access(True, 1, 40, 200))
    shaper.perform(6, Refill(40))
    shaper.perform(7, Charge(40, 0, 0, 5))
    assert shaper.perform(9, Access(False, 0, 40)) == 176


def test_new_overhead_applies_from_next_charge():
    shaper = Shaper()
    shaper.perform(1, Charge(0, 0, 1, 10))
    shaper.perform(3, Access(True, 7, 1, 4))
    shaper.perform(5, Charge(0, 0, 1, 10))
    assert shaper.read(5, 1) == (-160 - 224) & 0xFFFFFFFF


def test_slot_order_sorts_and_refuses_shared_edge():
    operations = [(9, Refill(1)), (4, Refill(0)), (7, Charge(0, 0, 0, 0))]
    assert [edge for edge, _ in model.slot_order(operations)] == [4, 7, 9]
    with pytest.raises(ValueError):
        model.slot_order([(4, Refill(0)), (4, Charge(0, 0, 0, 0))])


def test_perform_refuses_earlier_edge():
    shaper = Shaper()
    shaper.perform(10, Refill(0))
    with pytest.raises(ValueError):
        shaper.perform(10, Refill(1))


# -----------------------------------------------------------------------------
# Trace checker on the case files
# -----------------------------------------------------------------------------

def test_good_trace_passes():
    code, lines = run_checker(CASES / "good.log")
    assert code == 0
    assert lines == ["121 passed, 0 failed"]


def test_good_trace_across_core_reset_passes():
    code, lines = run_checker(CASES / "good_reset.log")
    assert code == 0
    assert lines[-1] == "20 passed, 0 failed"
    assert "lost to the core reset" in lines[0]


def test_wrong_status_bit_is_rejected():
    code, lines = run_checker(CASES / "bad_status_bit.log")
    assert code == 1
    assert lines == ["cycle 406: status expected 01e1ed seen 01e1e9 (QELIG)", "120 passed, 1 failed"]


def test_wrong_read_value_is_rejected():
    code, lines = run_checker(CASES / "bad_read_value.log")
    assert code == 1
    assert lines == ["cycle 439: table 0 row 60 read at 429 expected 00000000000000c0 seen 00000000000000c1", "120 passed, 1 failed"]


def test_unparsed_trace_line_is_rejected():
    code, lines = run_checker(CASES / "bad_unparsed.log")
    assert code == 1
    assert lines[0].startswith("line 83: cannot parse")
    assert lines[-1] == "121 passed, 1 failed"


def test_empty_trace_is_rejected():
    code, lines = run_checker(CASES / "empty_trace.log")
    assert code == 1
    assert lines[-1] == "0 passed, 1 failed"
    assert lines[0].startswith("empty trace")


# -----------------------------------------------------------------------------
# Trace checker on edited copies
# -----------------------------------------------------------------------------

def test_zero_byte_trace_is_rejected(tmp_path):
    path = tmp_path / "zero.log"
    path.write_text("")
    code, lines = run_checker(path)
    assert code == 1
    assert lines[0].startswith("empty trace")


def test_missing_log_is_rejected(tmp_path):
    code, lines = run_checker(tmp_path / "absent.log")
    assert code == 1
    assert lines[0].startswith("cannot read")


def test_trace_without_init_is_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", drop=["TRACE 300 INIT"]))
    assert code == 1
    assert lines[0].startswith("no INIT line")


def test_operation_before_init_is_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", add=["TRACE 290 CHG 0 0 0 0"]))
    assert code == 1
    assert lines[0].startswith("cycle 290: 1 operation(s) before the first INIT")


def test_missing_charge_word_is_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", drop=["TRACE 398 STS 09e1e7"]))
    assert code == 1
    assert lines == ["cycle 398: no status word for the charge at 391", "120 passed, 1 failed"]


def test_unexplained_charge_word_is_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", add=["TRACE 412 STS 000000"]))
    assert code == 1
    assert lines[0] == "cycle 412: charge word 000000 with no charge at 405"


def test_missing_sweep_word_is_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", drop=["TRACE 351 STS 80540a"]))
    assert code == 1
    assert lines[0] == "cycle 353: sweep word for row 22 at slot edge 346, expected row 21 at slot edge 344"


def test_two_operations_at_one_edge_are_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", add=["TRACE 309 CHG 0 0 0 0", "TRACE 316 STS 000000"]))
    assert code == 1
    assert lines[0] == "cycle 309: CHG and CFG claim one slot edge"


def test_charge_on_sweep_edge_is_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", add=["TRACE 310 CHG 0 0 0 0"]))
    assert code == 1
    assert lines[0] == "cycle 317: sweep word 801008 has slot edge 310, which the CHG at 310 holds"


def test_read_data_without_read_is_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", drop=["TRACE 429 CFG 0 0 60 0000000000000000"]))
    assert code == 1
    assert lines[0] == "cycle 439: read data for table 0 row 60 with no read before it"


def test_charge_word_after_trace_end_is_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", add=["TRACE 519 CHG 0 0 0 0"]))
    assert code == 1
    assert lines[0] == "cycle 526: trace ends before the status word of the charge at 519"


def test_trace_without_status_words_is_rejected(tmp_path):
    path = tmp_path / "init_only.log"
    path.write_text("TRACE 300 INIT\n")
    code, lines = run_checker(path)
    assert code == 1
    assert lines == ["no status word compared", "0 passed, 1 failed"]


def test_lost_charge_word_needs_silent_status_output(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good_reset.log", add=["TRACE 299 STS 80140a"]))
    assert code == 1
    assert "cycle 298: no status word for the charge at 291" in lines


def test_revision_record_sets_the_model(tmp_path):
    import check_trace

    checker = check_trace.Checker()
    assert checker.run(edited_case(tmp_path, "good.log", add=["TRACE 0 REVISION 3"])) == 0
    assert checker.revision == 3


def test_two_revisions_in_one_trace_are_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", add=["TRACE 0 REVISION 1", "TRACE 0 REVISION 3"]))
    assert code == 1
    assert lines[0] == "the trace names revisions [1, 3]"


def test_unknown_revision_record_is_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", add=["TRACE 0 REVISION 4"]))
    assert code == 1
    assert lines[0] == "line 158: cannot parse 'TRACE 0 REVISION 4'"


# -----------------------------------------------------------------------------
# Two queue banks
# -----------------------------------------------------------------------------

def two_banks(*writes):
    shaper = Shaper(3, banks=2)
    for table, row, data in writes:
        shaper.write(table, row, data)
    return shaper


@pytest.mark.parametrize("queue", [512, 600, 767, 768, 1023])
def test_charge_to_missing_bank_charges_evc_and_port_only(queue):
    shaper = two_banks((3, 9, 5000), (5, 4, 5000))
    word = shaper.charge(queue, 9, 4, 64)

    assert shaper.read(3, 9) == 5000 - 1024
    assert shaper.read(5, 4) == 5000 - 1024
    assert shaper.read(0, queue) == 0
    assert shaper.read(1, queue) == 0
    assert word == model.charge_word(queue, 9, False, True, True)


def test_charge_to_built_bank_beside_missing_bank():
    shaper = two_banks((0, 0x170, 3000), (1, 0x170, 3000), (3, 0x70, 5000), (5, 12, 5000))
    shaper.charge(0x370, 0x70, 12, 100)
    word = shaper.charge(0x170, 0x70, 12, 100)

    assert shaper.read(0, 0x170) == 1400
    assert shaper.read(3, 0x70) == 1800
    assert shaper.read(5, 12) == 1800
    assert word == model.charge_word(0x170, 0x70, True, True, True)


@pytest.mark.parametrize("table", [0, 1, 2])
@pytest.mark.parametrize("row", [512, 600, 1023])
def test_missing_bank_rows_ignore_writes_and_read_zero(table, row):
    shaper = two_banks((table, row % 256, 0x1111_2222_3333_4444), (table, 256 + row % 256, 0x5555_6666_7777_0008))
    shaper.write(table, row, 0xFFFF_FFFF_FFFF_FFFF)

    assert shaper.read(table, row) == 0
    assert shaper.read(table, row % 256) == configured((table, 0, 0x1111_2222_3333_4444)).read(table, 0)
    assert shaper.read(table, 256 + row % 256) == configured((table, 0, 0x5555_6666_7777_0008)).read(table, 0)


def test_sweep_word_reports_missing_banks_ineligible():
    writes = [(2, queue, 0x0001_0010_0001_0010) for queue in (0x012, 0x112, 0x212, 0x312)]
    shaper = two_banks(*writes)

    assert model.word_fields(shaper.refill(0x12))["QELIG"] == 0b0011
    assert shaper.read(0, 0x212) == 0
    assert shaper.read(0, 0x112) == 16


def test_bank_count_out_of_range_is_refused():
    with pytest.raises(ValueError):
        Shaper(3, banks=1)
    with pytest.raises(ValueError):
        Shaper(3, banks=5)


def test_bank_count_record_sets_the_model(tmp_path):
    import check_trace

    checker = check_trace.Checker()
    assert checker.run(edited_case(tmp_path, "good.log", add=["TRACE 0 BANKS 4"])) == 0
    assert checker.banks == 4


def test_two_bank_counts_in_one_trace_are_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", add=["TRACE 0 BANKS 2", "TRACE 0 BANKS 4"]))
    assert code == 1
    assert lines[0] == "the trace names bank counts [2, 4]"


def test_two_bank_trace_replays_at_two_banks(tmp_path):
    import check_trace

    checker = check_trace.Checker()
    assert checker.run(edited_case(tmp_path, "good.log", add=["TRACE 0 BANKS 2"])) == 0
    assert checker.banks == 2


def test_missing_bank_reported_eligible_is_rejected(tmp_path):
    code, lines = run_checker(edited_case(tmp_path, "good.log", drop=["TRACE 402 STS 11e1e9"], add=["TRACE 0 BANKS 2", "TRACE 402 STS 11e1ed"]))
    assert code == 1
    assert lines == ["cycle 402: status expected 11e1e9 seen 11e1ed (QELIG)", "120 passed, 1 failed"]
