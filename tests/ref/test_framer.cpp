// Link framer tests

#include <random>

#include "bench.h"
#include "harness.h"
#include "link_words.h"

using namespace oxted;

namespace {

struct Slot {
    bool present = false;
    LinkWord word;
    int voq[4] = {0, 0, 0, 0};
    int cells[4] = {kNoReport, kNoReport, kNoReport, kNoReport};
};

// Build link frames from the slots: idle words take reports 0 to 2, and the
// control word after slot 30 takes report 3 of that slot
std::vector<uint64_t> expected_frames(const std::vector<Slot>& slots) {
    std::vector<uint64_t> out;
    uint64_t data[31];
    int position = 0;
    int start = 31;
    int ends = 0;
    unsigned status = 0;

    for (const Slot& slot : slots) {
        uint64_t word = slot.present ? slot.word.data : expected_idle(slot.voq, slot.cells);
        data[position] = word;
        out.push_back(word);

        bool payload = slot.present && slot.word.kind == WordKind::Payload;
        if (!payload && start == 31) start = position;
        if (slot.present && slot.word.last) {
            if (!slot.word.bad) status |= 1u << ends;
            ++ends;
        }

        if (++position == 31) {
            out.push_back(expected_control(data, start, ends, status, slot.voq[3], slot.cells[3]));
            position = 0;
            start = 31;
            ends = 0;
            status = 0;
        }
    }
    return out;
}

// Feed the slots one at a time, checking how many words each one gives
std::vector<uint64_t> run_framer(LinkFramer& framer, const std::vector<Slot>& slots) {
    std::vector<uint64_t> out;
    for (const Slot& slot : slots) {
        int position = framer.position();
        size_t before = out.size();
        framer.slot(slot.present ? &slot.word : nullptr, slot.voq, slot.cells, out);
        CHECK_EQ(out.size() - before, position == 30 ? 2u : 1u);
        CHECK_EQ(framer.position(), (position + 1) % 31);
    }
    return out;
}

void fill_reports(Slot& slot, int index) {
    for (int r = 0; r < 4; ++r) {
        slot.voq[r] = (index * 7 + r * 131) % 512;
        slot.cells[r] = (index + r) % 5 == 0 ? kNoReport : (index * 13 + r) % 2561;
        if (slot.cells[r] == kNoReport) slot.voq[r] = 0;
    }
}

Slot idle_slot(int index) {
    Slot slot;
    fill_reports(slot, index);
    return slot;
}

Slot data_slot(const LinkWord& word, int index) {
    Slot slot = idle_slot(index);
    slot.present = true;
    slot.word = word;
    return slot;
}

// Append a packet of `words` link words with arbitrary contents
void add_packet(std::vector<Slot>& slots, int words, bool bad, uint64_t tag) {
    for (int w = 0; w < words; ++w) {
        LinkWord word;
        word.data = w == 0 ? expected_header(static_cast<int>(tag % 512), (words - 1) * 8,
                                             static_cast<uint16_t>(tag), 0)
                           : tag << 16 | static_cast<uint64_t>(w);
        word.kind = w == 0 ? WordKind::Header : WordKind::Payload;
        word.last = w == words - 1;
        word.bad = word.last && bad;
        slots.push_back(data_slot(word, static_cast<int>(slots.size())));
    }
}

// Compare link words, naming the first that differs
void check_words(const std::vector<uint64_t>& out, const std::vector<uint64_t>& expected) {
    CHECK_EQ(out.size(), expected.size());
    for (size_t i = 0; i < out.size() && i < expected.size(); ++i) {
        if (out[i] != expected[i]) {
            check_failed(__FILE__, __LINE__,
                         "word " + std::to_string(i) + " (frame " + std::to_string(i / 32) +
                             ", word " + std::to_string(i % 32) + ") is " + value_text(out[i]) +
                             ", expected " + value_text(expected[i]));
            return;
        }
    }
}

void check_control(uint64_t word, int start, int ends, unsigned status) {
    CHECK_EQ(field(word, 7, 0), 0x5Cu);
    CHECK_EQ(field(word, 12, 8), static_cast<unsigned>(start));
    CHECK_EQ(field(word, 15, 13), static_cast<unsigned>(ends));
    CHECK_EQ(field(word, 19, 16), status);
    CHECK_EQ(field(word, 47, 41), 0u);
}

}  // namespace

TEST(framer_idle_frames) {
    std::vector<Slot> slots;
    for (int i = 0; i < 62; ++i) slots.push_back(idle_slot(i));

    LinkFramer framer;
    CHECK_EQ(framer.position(), 0);
    std::vector<uint64_t> out = run_framer(framer, slots);
    REQUIRE(out.size() == 64u);
    check_words(out, expected_frames(slots));

    // Expect idle word 1 with reports 0 to 2 and the control word with report 3
    CHECK_EQ(field(out[1], 0, 0), 0u);
    CHECK_EQ(field(out[1], 9, 1), static_cast<unsigned>(slots[1].voq[0]));
    CHECK_EQ(field(out[1], 21, 10), static_cast<unsigned>(slots[1].cells[0]));
    CHECK_EQ(field(out[1], 30, 22), static_cast<unsigned>(slots[1].voq[1]));
    CHECK_EQ(field(out[0], 9, 1), 0u);
    check_control(out[31], 0, 0, 0);
    CHECK_EQ(field(out[31], 28, 20), static_cast<unsigned>(slots[30].voq[3]));
    CHECK_EQ(field(out[31], 40, 29), static_cast<unsigned>(slots[30].cells[3]));
    check_control(out[63], 0, 0, 0);
}

// Packets of 9 words from frame word 23 on end four times in the next frame
TEST(framer_four_ends_in_one_frame) {
    std::vector<Slot> slots;
    for (int i = 0; i < 23; ++i) slots.push_back(idle_slot(i));
    add_packet(slots, 9, false, 1);
    add_packet(slots, 9, false, 2);
    add_packet(slots, 9, true, 3);
    add_packet(slots, 9, false, 4);
    LinkWord report;
    report.data = expected_report(4, 1, false, 256, 4, 0);
    report.kind = WordKind::Report;
    slots.push_back(data_slot(report, static_cast<int>(slots.size())));
    while (slots.size() < 62) slots.push_back(idle_slot(static_cast<int>(slots.size())));

    LinkFramer framer;
    std::vector<uint64_t> out = run_framer(framer, slots);
    REQUIRE(out.size() == 64u);
    check_words(out, expected_frames(slots));

    // Expect the first packet to end at word 0 and the second to start at 1,
    // with the third marked bad
    check_control(out[31], 0, 0, 0);
    check_control(out[63], 1, 4, 0xB);
}

// A 1,522-byte packet fills whole frames with payload
TEST(framer_payload_spans_frames) {
    std::vector<Slot> slots;
    for (int i = 0; i < 5; ++i) slots.push_back(idle_slot(i));
    add_packet(slots, 1 + 191, false, 9);
    while (slots.size() % 31 != 0) slots.push_back(idle_slot(static_cast<int>(slots.size())));

    LinkFramer framer;
    std::vector<uint64_t> out = run_framer(framer, slots);
    REQUIRE(out.size() == 7u * 32);
    check_words(out, expected_frames(slots));

    // Slot 5 + 192 = 197 is word 11 of frame 6, and frames 1 to 5 are payload
    check_control(out[31], 0, 0, 0);
    for (int frame = 1; frame <= 5; ++frame) check_control(out[32 * frame + 31], 31, 0, 0);
    check_control(out[32 * 6 + 31], 11, 1, 0x1);
}

TEST(framer_model_output) {
    Bench bench;
    std::mt19937 random(5);
    for (int i = 0; i < 24; ++i)
        bench.enqueue(i % 8, 4 * (i % 3), 64 + static_cast<int>(random() % 700), i);
    bench.model.resume(0);

    // Mark one packet bad before it is taken, and give idle slots between grants
    std::vector<Slot> slots;
    bool marked = false;
    for (int g = 0; g < 12; ++g) {
        GrantResult result = bench.model.grant(4 * (g % 3), 900, g % 8);
        if (g >= 4 && !marked && result.packets > 0) {
            bench.model.mark_bad(static_cast<uint16_t>(bench.model.next_link_seq() - 1));
            marked = true;
        }
        for (const LinkWord& word : take_all(bench.model))
            slots.push_back(data_slot(word, static_cast<int>(slots.size())));
        for (unsigned k = random() % 4; k > 0; --k)
            slots.push_back(idle_slot(static_cast<int>(slots.size())));
    }
    while (slots.size() % 31 != 0) slots.push_back(idle_slot(static_cast<int>(slots.size())));

    bool any_bad = false;
    for (const Slot& slot : slots) any_bad |= slot.present && slot.word.bad;
    CHECK(any_bad);

    LinkFramer framer;
    std::vector<uint64_t> out = run_framer(framer, slots);
    printf("    %zu slots, %zu link words\n", slots.size(), out.size());
    check_words(out, expected_frames(slots));
}

TEST(framer_training_frame) {
    LinkFramer framer;
    std::vector<uint64_t> out;
    framer.training(out);
    REQUIRE(out.size() == 32u);
    for (int i = 0; i < 31; ++i) CHECK_EQ(out[i], kTrainingWord);

    uint64_t control = out[31];
    check_control(control, 31, 0, 0);
    CHECK_EQ(field(control, 40, 29), 4095u);
    uint16_t crc = 0xFFFF;
    for (int i = 0; i < 31; ++i) crc = expected_crc16(crc, kTrainingWord, 64);
    crc = expected_crc16(crc, control, 48);
    CHECK_EQ(field(control, 63, 48), crc);
}

TEST(framer_restart) {
    LinkFramer framer;
    std::vector<uint64_t> out;
    std::vector<Slot> slots;
    for (int i = 0; i < 10; ++i) slots.push_back(idle_slot(i));
    run_framer(framer, slots);
    CHECK_EQ(framer.position(), 10);

    // Leave the frame, send training, and start afresh as after a resume
    framer.restart();
    CHECK_EQ(framer.position(), 0);
    framer.training(out);
    CHECK_EQ(out.size(), 32u);
    framer.restart();
    CHECK_EQ(framer.position(), 0);

    slots.clear();
    slots.push_back(idle_slot(0));
    add_packet(slots, 9, false, 77);
    while (slots.size() < 31) slots.push_back(idle_slot(static_cast<int>(slots.size())));
    out = run_framer(framer, slots);
    REQUIRE(out.size() == 32u);
    check_words(out, expected_frames(slots));
    check_control(out[31], 0, 1, 0x1);
}

// A slot without a report gives VOQ 0 in the idle word, whatever VOQ the
// caller passes
TEST(framer_idle_without_report) {
    std::vector<Slot> slots;
    for (int i = 0; i < 31; ++i) {
        Slot slot = idle_slot(i);
        for (int r = 0; r < 3; ++r) {
            slot.voq[r] = 100 + i + r;
            slot.cells[r] = r == i % 3 ? kNoReport : i;
        }
        slots.push_back(slot);
    }

    LinkFramer framer;
    std::vector<uint64_t> out = run_framer(framer, slots);
    check_words(out, expected_frames(slots));
    CHECK_EQ(field(out[0], 9, 1), 0u);
    CHECK_EQ(field(out[0], 30, 22), 101u);
}
