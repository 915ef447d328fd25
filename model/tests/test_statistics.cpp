// Histogram binning and copies, error-vector sums and snapshot, capture ring
#include "check.hpp"
#include "samodel/channel.hpp"
#include "samodel/statistics.hpp"

using namespace samodel;
using namespace samodel::stats;

namespace {

void binning() {
    CHECK_EQ(histogram_bin(-200), 0u);
    CHECK_EQ(histogram_bin(-128), 0u);
    CHECK_EQ(histogram_bin(-125), 0u);
    CHECK_EQ(histogram_bin(-124), 1u);
    CHECK_EQ(histogram_bin(-1), 31u);
    CHECK_EQ(histogram_bin(0), 32u);
    CHECK_EQ(histogram_bin(127), 63u);
    CHECK_EQ(histogram_bin(183), 63u);
    // levels on the lower edge of their bins, thresholds on bin edges
    CHECK_EQ(histogram_bin(-96), 8u);
    CHECK_EQ(histogram_bin(-32), 24u);
    CHECK_EQ(histogram_bin(32), 40u);
    CHECK_EQ(histogram_bin(96), 56u);
    CHECK_EQ(histogram_bin(-64), 16u);
    CHECK_EQ(histogram_bin(-65), 15u);
    CHECK_EQ(histogram_bin(64), 48u);
    CHECK_EQ(bin_word(96, 96), 3640u);
    CHECK_EQ(bin_word(-183, 5), 33u);
}

void errors() {
    // 16-QAM levels and points
    CHECK_EQ(level_index(true, -65), 0u);
    CHECK_EQ(level_index(true, -64), 1u);
    CHECK_EQ(level_index(true, -1), 1u);
    CHECK_EQ(level_index(true, 0), 2u);
    CHECK_EQ(level_index(true, 63), 2u);
    CHECK_EQ(level_index(true, 64), 3u);
    CHECK_EQ(component_error(true, 100), 4);
    CHECK_EQ(component_error(true, -64), -32);
    CHECK_EQ(component_error(true, 0), -32);
    CHECK_EQ(component_error(false, -183), -119);
    CHECK_EQ(error_point(true, 96, -96), 12u);
    CHECK_EQ(error_point(false, 70, -70), 4u);
    CHECK_EQ(error_point(false, -1, 0), 1u);

    std::vector<DecidedSymbol> symbols = {{100, 30}, {90, 35}, {-20, -100}};
    BlockStatistics block = block_statistics(true, symbols);
    const PointSums& p14 = block.points[14];  // (96, 32)
    CHECK_EQ(p14.count, uint64_t{2});
    CHECK_EQ(p14.sum_i, int64_t{4 - 6});
    CHECK_EQ(p14.sum_q, int64_t{-2 + 3});
    CHECK_EQ(p14.square_i, uint64_t{16 + 36});
    CHECK_EQ(p14.square_q, uint64_t{4 + 9});
    const PointSums& p4 = block.points[4];  // (-32, -96)
    CHECK_EQ(p4.count, uint64_t{1});
    CHECK_EQ(p4.sum_i, int64_t{12});
    CHECK_EQ(p4.sum_q, int64_t{-4});
    CHECK_EQ(block.histogram[bin_word(100, 30)], 1u);
    CHECK_EQ(block.histogram[bin_word(90, 35)], 1u);
}

void copies() {
    Histogram full{};
    full[3640] = 65536;
    full[0] = 1;
    Histogram none{};
    HistogramCopies copies;
    for (uint32_t b = 0; b < 3; ++b) copies.merge(full, none, b);
    CHECK_EQ(copies.copy(0, 0)[3640], 196608u);
    CHECK(!copies.saturated(0, 0));
    copies.merge(full, none, 7);
    CHECK_EQ(copies.copy(0, 0)[3640], count_limit);
    CHECK_EQ(copies.copy(0, 0)[0], 4u);
    CHECK(copies.saturated(0, 0));
    CHECK(!copies.saturated(0, 1));
    CHECK_EQ(copies.blocks(0), 4u);
    CHECK_EQ(copies.last_index(0), 7u);

    // swap: the cleared copy becomes active, the full one is held
    copies.swap();
    CHECK_EQ(copies.active(), 1u);
    CHECK_EQ(copies.held(), 0u);
    copies.merge(none, full, 9);
    CHECK_EQ(copies.copy(1, 1)[3640], 65536u);
    CHECK_EQ(copies.copy(0, 0)[3640], count_limit);
    CHECK_EQ(copies.blocks(1), 1u);
    // the second swap clears the saturated copy and its flag
    copies.swap();
    CHECK_EQ(copies.active(), 0u);
    CHECK_EQ(copies.copy(0, 0)[3640], 0u);
    CHECK(!copies.saturated(0, 0));
    CHECK_EQ(copies.blocks(0), 0u);
    CHECK_EQ(copies.last_index(0), 0xffffffffu);
    CHECK_EQ(copies.copy(1, 1)[3640], 65536u);
}

void error_sums() {
    PointTable x{}, y{};
    x[5] = {10, -300, 200, 9000, 4000};
    y[15] = {3, 7, -7, 49, 49};
    ErrorVectorSums sums;
    sums.commit(x, y, 41);
    sums.commit(x, y, 42);
    std::vector<uint32_t> words = sums.snapshot();
    CHECK_EQ(words.size(), size_t{snapshot_words});
    CHECK_EQ(words[0], 0xb4000000u);
    CHECK_EQ(words[1], 2u);
    CHECK_EQ(words[2], 42u);
    CHECK_EQ(words[4 + 50], 20u);
    CHECK_EQ(words[4 + 52], static_cast<uint32_t>(-600));
    CHECK_EQ(words[4 + 53], 0xffffffffu);
    CHECK_EQ(words[4 + 58], 8000u);
    CHECK_EQ(words[164 + 150 + 4], static_cast<uint32_t>(-14));
    CHECK_EQ(words[164 + 150 + 6], 98u);

    // saturation at each width, sticky per polarization
    PointTable near{};
    near[0].count = (uint64_t{1} << 48) - 5;
    near[1].sum_i = (int64_t{1} << 55) - 10;
    near[2].square_q = ~uint64_t{0} - 100;
    sums.preload(0, near);
    PointTable add{};
    add[0].count = 4;
    sums.commit(add, PointTable{}, 43);
    CHECK(!sums.overflow(0));
    add[0].count = 1;
    add[1].sum_i = 11;
    add[2].square_q = 101;
    sums.commit(add, PointTable{}, 44);
    CHECK(sums.overflow(0));
    CHECK(!sums.overflow(1));
    CHECK_EQ(sums.sums(0)[0].count, (uint64_t{1} << 48) - 1);
    CHECK_EQ(sums.sums(0)[1].sum_i, (int64_t{1} << 55) - 1);
    CHECK_EQ(sums.sums(0)[2].square_q, ~uint64_t{0});
    PointTable low{};
    low[3].sum_q = -(int64_t{1} << 55) + 1;
    sums.preload(1, low);
    PointTable down{};
    down[3].sum_q = -2;
    sums.commit(PointTable{}, down, 45);
    CHECK_EQ(sums.sums(1)[3].sum_q, -(int64_t{1} << 55));
    CHECK(sums.overflow(1));
    CHECK_EQ(sums.snapshot()[0], 0xb4000003u);
    sums.clear();
    CHECK_EQ(sums.snapshot()[0], 0xb4000000u);
    CHECK_EQ(sums.snapshot()[1], 0u);
    CHECK_EQ(sums.snapshot()[2], 0xffffffffu);
}

CaptureCycle full_cycle(uint32_t& next, bool first = false) {
    CaptureCycle c;
    c.symbols = 3;
    c.first = first;
    for (unsigned l = 0; l < 3; ++l) c.word[l] = next++;
    return c;
}

void capture() {
    // host trigger with symbols in its cycle: the newest is the trigger symbol
    CaptureRing ring;
    ring.configure(0xf, 10, false);
    ring.arm();
    uint32_t next = 1000;
    for (int i = 0; i < 5; ++i) ring.cycle(full_cycle(next, i == 0));
    CaptureCycle trigger = full_cycle(next);
    trigger.triggers = host;
    ring.cycle(trigger);  // symbols 1015..1017, trigger 1017
    CHECK(ring.state() == RingState::counting);
    for (int i = 0; i < 3; ++i) ring.cycle(full_cycle(next));  // 9 more
    CHECK(ring.state() == RingState::counting);
    ring.cycle(full_cycle(next));  // the 10th after the trigger is 1027, freeze there
    CHECK(ring.state() == RingState::frozen);
    const Capture& c = ring.frozen();
    CHECK_EQ(c.descriptor[0], 0xb3800000u | 28u);
    CHECK_EQ(c.words[0], 1000u);
    CHECK_EQ(c.words[27], 1027u);
    CHECK_EQ(c.words[28], 0u);
    CHECK_EQ(c.descriptor[2], 17u);
    CHECK_EQ(c.flags[17], 4);
    CHECK_EQ(c.flags[0], 1);
    CHECK_EQ(c.descriptor[3], 27u);
    CHECK_EQ(c.descriptor[5], 10u);

    // a trigger while frozen is missed; arm waits for the drain
    trigger.triggers = slip_x;
    ring.cycle(trigger);
    CHECK_EQ(ring.missed(), 1u);
    ring.arm();
    CHECK(ring.arm_waiting());
    ring.drained();
    CHECK(ring.state() == RingState::armed);
    CHECK_EQ(ring.done(), 1u);

    // slip trigger in a cycle without symbols: the next symbol is the trigger,
    // the ring wraps, and a disabled source is ignored
    ring.configure(0x1, 0, false);
    next = 0;
    for (unsigned i = 0; i < 6000; ++i) ring.cycle(full_cycle(next));
    CaptureCycle pin;
    pin.triggers = trigger_pin;
    ring.cycle(pin);
    CHECK(ring.state() == RingState::armed);
    CHECK_EQ(ring.missed(), 1u);
    CaptureCycle slip;
    slip.triggers = slip_x;
    slip.slip_step_x = 3;
    slip.slip_k0_x = 1234;
    ring.cycle(slip);
    CHECK(ring.state() == RingState::counting);
    CaptureCycle last = full_cycle(next);
    last.last = true;
    ring.cycle(last);  // P = 0: the first of the three freezes the ring
    CHECK(ring.state() == RingState::frozen);
    const Capture& d = ring.frozen();
    CHECK_EQ(d.descriptor[0], 0xb3100000u | ring_symbols);
    CHECK_EQ(d.descriptor[1], 1u);
    CHECK_EQ(d.descriptor[2], ring_symbols - 1);
    CHECK_EQ(d.words[ring_symbols - 1], 18000u);
    CHECK_EQ(d.words[0], 18000u - (ring_symbols - 1));
    CHECK_EQ(d.flags[ring_symbols - 1], 4);  // the block's last symbol was not written
    CHECK_EQ(d.descriptor[4], (3u << 28) | 1234u);
}

void from_the_receiver() {
    // a clean 16-QAM block lands on its 16 points and nowhere else
    Case c;
    c.blocks = 1;
    c.block_symbols = 4096;
    c.linewidth = 0;
    Stimulus stimulus(c);
    BlockStimulus block;
    CHECK(stimulus.next(block));
    std::vector<DecidedSymbol> z = decided_symbols(c.mode, block.x);
    CHECK_EQ(z.size(), size_t{4096});
    BlockStatistics s = block_statistics(true, z);
    uint64_t total = 0, on_points = 0;
    for (unsigned w = 0; w < bins; ++w) {
        total += s.histogram[w];
        unsigned i = w / 64, q = w % 64;
        if ((i % 16) == 8 && (q % 16) == 8) on_points += s.histogram[w];
    }
    CHECK_EQ(total, uint64_t{4096});
    CHECK_EQ(on_points, uint64_t{4096});
    uint64_t counted = 0;
    for (const PointSums& p : s.points) {
        counted += p.count;
        CHECK_EQ(p.square_i, uint64_t{0});
    }
    CHECK_EQ(counted, uint64_t{4096});
}

void committed_blocks() {
    // a header error voids block 1; blocks 0 and 2 commit with every symbol binned
    Case c;
    c.blocks = 3;
    c.block_symbols = 4096;
    c.crc_errors = {1};
    std::vector<CommittedStatistics> s = case_statistics(c);
    CHECK_EQ(s.size(), size_t{2});
    if (s.size() == 2) {
        CHECK_EQ(s[0].block, 0u);
        CHECK_EQ(s[1].block, 2u);
        CHECK_EQ(s[1].index, 2u);
        uint64_t total = 0;
        for (uint32_t n : s[1].y.histogram) total += n;
        CHECK_EQ(total, uint64_t{4096});
    }
}

}  // namespace

int main() {
    binning();
    errors();
    copies();
    error_sums();
    capture();
    from_the_receiver();
    committed_blocks();
    return check::finish("test_statistics");
}
