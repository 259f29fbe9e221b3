"""Hand-worked cases from the interface specification."""

import random

import pytest

import mxq_model as m


def image(first_line, count=16):
    return {first_line + j: m.line_data(first_line + j) for j in range(count)}


def test_transposed_load_puts_word_i_of_row_j_at_row_i_word_j():
    lines = image(0x400)
    mxq = m.Mxq(m.L2Memory(lines))
    mxq.push_scalar(0, 0x400 << 6)
    mxq.execute(0, m.encode_tload(9, 64, transpose=1, esize=2))
    tile = mxq.tile[9]
    # tile row 0 word 4 lies in slice 1 and comes from beat 4 word 0
    assert m.row_words(tile[0])[4] == m.row_words(lines[0x404])[0]
    # an off-diagonal block: row 13 word 2 is beat 2 word 13
    assert m.row_words(tile[13])[2] == m.row_words(lines[0x402])[13]
    for i in range(16):
        for j in range(16):
            assert m.row_words(tile[i])[j] == m.row_words(lines[0x400 + j])[i]


def test_transposed_store_is_the_inverse():
    lines = image(0x400)
    lines.update(image(0x500))
    mxq = m.Mxq(m.L2Memory(lines))
    mxq.push_scalar(0, 0x400 << 6)
    mxq.execute(0, m.encode_tload(3, 64, transpose=1, esize=0))
    mxq.push_scalar(0, (0x500 + 15) << 6)
    mxq.execute(0, m.encode_tstore(3, -64, transpose=1, esize=1))
    for j in range(16):
        assert mxq.l2.lines[0x50F - j] == lines[0x400 + j]


def test_row_addresses_wrap_modulo_2_48():
    base = (1 << 48) - 2 * 64
    assert [a >> 6 for a in m.row_addresses(base, 64)][:4] == [(1 << 42) - 2, (1 << 42) - 1, 0, 1]
    assert m.byte_range(0x1000, -128) == (0x1000 - 15 * 128, 0x1000 + 63)


def test_bad_opcode_drops_without_popping_a_scalar():
    mxq = m.Mxq(m.L2Memory(image(0x40)))
    mxq.push_scalar(2, 0x40 << 6)
    record = mxq.execute(2, 0x6 | 4 << 4)
    assert record["dropped"]
    assert mxq.csr.error_status == 1 << m.BAD_ENCODING
    # bit number 0, core 2, opcode 6
    assert mxq.csr.error_info == 0x00000620
    assert len(mxq.scalars[2]) == 1
    mxq.execute(2, m.encode_tload(1, 64, esize=3))
    assert len(mxq.scalars[2]) == 1
    mxq.execute(2, m.encode_tload(1))
    assert mxq.tile[1][0] == m.line_data(0x40)


def test_misaligned_pops_its_scalar_and_info_keeps_the_first_error():
    mxq = m.Mxq(m.L2Memory(image(0x40)))
    mxq.push_scalar(1, (0x40 << 6) + 8)
    mxq.push_scalar(1, 0x40 << 6)
    assert mxq.execute(1, m.encode_tload(4, 64))["dropped"]
    assert mxq.csr.error_status == 1 << m.MISALIGNED
    assert mxq.csr.error_info == 0x00000111
    assert mxq.execute(1, m.encode_tstore(4, 32))["dropped"]
    assert mxq.csr.error_info == 0x00000111
    assert not mxq.scalars[1]


def test_reader_count_saturates_at_seven():
    board = m.Scoreboard()
    store = m.decode(m.encode_tstore(9))
    for _ in range(7):
        assert board.can_dispatch(store)
        board.dispatch(store)
    assert board.readers[9] == 7
    assert not board.can_dispatch(store)
    load = m.decode(m.encode_tload(9))
    assert not board.can_dispatch(load)
    board.store_read(9)
    # an operation that reads slot 9 twice needs two free counts
    twice = m.decode(m.encode_top(3, 4, 9, 9, True, True))
    assert not board.can_dispatch(twice)
    board.store_read(9)
    assert board.can_dispatch(twice)
    board.dispatch(twice)
    assert board.readers[9] == 7
    # in place: a source equal to dst takes no reader
    in_place = m.decode(m.encode_top(1, 4, 4, 0, True, False))
    assert m.sources(in_place) == []


def test_load_waits_for_writer_and_readers():
    board = m.Scoreboard()
    load = m.decode(m.encode_tload(5))
    board.dispatch(load)
    assert not board.can_dispatch(load)
    for row in range(16):
        board.row_written(5, row)
    assert board.can_dispatch(load)


def test_registers():
    csr = m.Csr()
    assert csr.read(0x000) == (m.ID_VALUE, False)
    assert csr.read(0x004) == (1, False)
    assert csr.read(0x014)[1]
    assert csr.read(0x000, size=1)[1]
    csr.set_error(m.L2_ERROR, 3, 0x412)
    csr.set_error(m.OVERFLOW, 1, 0)
    assert csr.read(0x00C)[0] == 0x14
    assert csr.read(0x010)[0] == 0x41232
    assert csr.irq()
    csr.write(0x00C, 0x04)
    assert csr.read(0x00C)[0] == 0x10
    csr.write(0x004, 0)
    assert not csr.irq()
    csr.count("L2_READS", 5)
    csr.write(0x034, 7)
    assert csr.read(0x030)[0] == 5 and csr.read(0x034)[0] == 7
    assert csr.write(0x050, 1)


def test_credits():
    queue = m.CoreQueue()
    assert queue.push(1) is None and not queue.entries
    queue.activate()
    for k in range(16):
        assert queue.push(k) is None
    assert queue.credits == 0
    assert queue.push(99) == m.OVERFLOW
    assert queue.pop() == 0 and queue.credits == 1


def test_engine_function():
    a = m.words_row(range(16))
    b = m.words_row([0xFFFFFFFF] * 16)
    row = m.engine_row(0x0003, a, b, 0x1_0000_0005)
    assert m.row_words(row) == [(w - 1 + 5 + 3) & m.MASK32 for w in range(16)]
    assert m.row_words(m.engine_row(0x0002, a, 0, 0)) == [2] * 16


def test_concurrent_order_matches_program_order():
    lines = {}
    for first in (0x100, 0x200, 0x300, 0x310):
        lines.update(image(first))
    programs = [
        [(m.encode_tload(2), 0x100 << 6), (m.encode_tstore(2), 0x300 << 6),
         (m.encode_tload(4), 0x308 << 6), (m.encode_top(3, 6, 2, 4, True, True), None)],
        [(m.encode_tload(3, transpose=1), 0x200 << 6), (m.encode_top(1, 3, 3, 0, True, False), None),
         (m.encode_tstore(3, -64), 0x21F << 6)],
    ]
    lines.update(image(0x210))
    reference = m.Mxq(m.L2Memory(lines))
    for core, program in enumerate(programs):
        for word, scalar in program:
            if scalar is not None:
                reference.push_scalar(core, scalar)
            reference.execute(core, word)
    for seed in range(20):
        tile, l2 = m.ConcurrentModel({}, lines, seed).run(programs)
        assert tile == reference.tile
        assert l2 == reference.l2.lines


def test_race_between_cores_is_refused():
    lines = image(0x100)
    mxq = m.Mxq(m.L2Memory(lines))
    mxq.push_scalar(0, 0x100 << 6)
    write = mxq.execute(0, m.encode_tload(2))
    read = mxq.execute(1, m.encode_top(1, 3, 2, 0, True))
    with pytest.raises(ValueError):
        m.check_no_race([[write], [read]])


def test_scenarios_are_race_free_and_order_free():
    import gen_cases
    for name in ("hazards", "stores", "mix"):
        build, seed = gen_cases.SCENARIOS[name]
        scenario = gen_cases.Scenario(name, seed)
        build(scenario)
        scenario.run()
        assert scenario.mxq.tile


def test_negative_stride_range_and_wrap():
    # stride -64 from 0x2000: rows run down to 0x1C40, and the range ends with row 0's last byte
    assert m.byte_range(0x2000, -64) == (0x2000 - 15 * 64, 0x2000 + 63)
    store = m.byte_range(0x2000 + 31 * 64, -64)
    load = m.byte_range(0x2000 + 8 * 64, 64)
    assert m.overlap(store, load) and m.overlap(load, store)
    assert not m.overlap(m.byte_range(0x2000, -64), m.byte_range(0x2040, 64))
    # from line 7 down across 0: the range wraps and is taken to overlap everything
    wrapped = m.byte_range(7 << 6, -64)
    assert wrapped == (((1 << 42) - 8) << 6, (7 << 6) + 63)
    assert m.overlap(wrapped, m.byte_range(0x100000, 64))


def chain_program(steps, first_line, accumulator=16):
    program = []
    for k in range(steps):
        program.append((m.encode_tload(k), (first_line + 32 * k) << 6))
        program.append((m.encode_tload(8 + k), (first_line + 32 * k + 16) << 6))
        program.append((m.encode_top((0xC0 + k) << 8 | 3, accumulator, k, 8 + k, True, True), None))
    return program


def test_accumulation_chain_dispatch():
    board = m.Scoreboard()
    first = m.decode(m.encode_top(0xC003, 16, 1, 9, True, True))
    second = m.decode(m.encode_top(0xC103, 16, 2, 10, True, True))
    board.dispatch(first, core=0)
    # a younger TOP of the same core with the same dst dispatches; nothing else that writes it does
    assert board.can_dispatch(second, core=0)
    assert not board.can_dispatch(second, core=1)
    assert not board.can_dispatch(m.decode(m.encode_tzero(16)), core=0)
    assert not board.can_dispatch(m.decode(m.encode_tload(16)), core=0)
    # a TOP that reads its own dst does not join
    assert not board.can_dispatch(m.decode(m.encode_top(0xC203, 16, 16, 9, True, True)), core=0)
    board.dispatch(second, core=0)
    assert board.writers[16] == 2 and board.readers[1] == 1 and board.readers[10] == 1
    # the first goes to the engine, and the second waits at its queue head until that is done
    assert board.operation_may_issue(first)
    board.offer(first)
    assert not board.operation_may_issue(second)
    board.engine_done(first)
    assert board.valid[16] == 0 and board.readers[1] == 0 and not board.store_may_read(16)
    assert board.operation_may_issue(second)
    board.offer(second)
    board.engine_done(second)
    assert board.valid[16] == 0xFFFF and board.store_may_read(16) and board.chain[16] is None
    # a store of the slot, once dispatched, holds back the next TOP of the chain
    board.dispatch(first, core=0)
    board.dispatch(m.decode(m.encode_tstore(16)))
    assert not board.can_dispatch(second, core=0)


def test_concurrent_chain_matches_program_order():
    lines = {}
    for first in range(0x100, 0x100 + 32 * 4, 16):
        lines.update(image(first))
    lines.update(image(0x400))
    programs = [chain_program(4, 0x100) + [(m.encode_tstore(16), 0x400 << 6)],
                [(m.encode_tload(20), 0x100 << 6), (m.encode_top(0xC001, 16 + 5, 20, 0, True, False), None)]]
    reference = m.Mxq(m.L2Memory(lines))
    for core, program in enumerate(programs):
        for word, scalar in program:
            if scalar is not None:
                reference.push_scalar(core, scalar)
            reference.execute(core, word)
    for seed in range(40):
        tile, l2 = m.ConcurrentModel({}, lines, seed).run(programs)
        assert tile == reference.tile
        assert l2 == reference.l2.lines
