// One phase per core cycle: window sums clipped at the block edges in whole
// cycles, minimum with its tie rule, unwrap once per cycle
#include <algorithm>
#include <vector>

#include "../src/phase_search.hpp"
#include "check.hpp"
#include "samodel/random.hpp"

using namespace samodel;

namespace {

// Rules the direct evaluation can follow. Only the first is the design's; the
// others must disagree with the search, or the comparison could not fail.
enum class Rule { per_cycle, per_symbol, window_late };

struct Direct {
    std::vector<int32_t> sums;  // n x 16, every symbol with its window's sums
    std::vector<uint8_t> bh, q;
};

// Window sums, chosen index and quadrant count written straight from the
// definition, without running sums
Direct evaluate(Rule rule, const Mode& mode, const std::vector<int32_t>& d, long n) {
    long m_cycles = static_cast<long>(mode.window) / 3;
    long h = (m_cycles - 1) / 2;
    unsigned stride = 16 / mode.phases;
    Direct out;
    out.sums.assign(static_cast<size_t>(n) * 16, 0);
    out.bh.assign(static_cast<size_t>(n), 0);
    out.q.assign(static_cast<size_t>(n), 0);
    int quadrant = 0;
    unsigned previous = 0;
    for (long k = 0; k < n; ++k) {
        long c = k / 3;
        long first = 3 * (c - h), last = 3 * (c + h) + 2;
        if (rule == Rule::per_symbol) {
            first = k - 3 * h - 1;
            last = k + 3 * h + 1;
        } else if (rule == Rule::window_late) {
            first += 3;
            last += 3;
        }
        unsigned best = 0;
        for (unsigned b = 0; b < 16; ++b) {
            int32_t sum = 0;
            for (long j = std::max(first, 0L); j <= std::min(last, n - 1); ++j) sum += d[static_cast<size_t>(j) * 16 + b];
            out.sums[static_cast<size_t>(k) * 16 + b] = sum;
            if (b % stride == 0 && sum < out.sums[static_cast<size_t>(k) * 16 + best]) best = b;
        }
        bool step_here = rule == Rule::per_symbol ? k > 0 : k % 3 == 0 && k > 0;
        if (step_here) {
            int delta = static_cast<int>(best) - static_cast<int>(previous);
            quadrant = (quadrant + (delta > 8 ? 3 : delta < -8 ? 1 : 0)) % 4;
        }
        if (rule != Rule::per_symbol && k % 3 != 0) best = out.bh[static_cast<size_t>(k) - 1];
        previous = best;
        out.bh[static_cast<size_t>(k)] = static_cast<uint8_t>(best);
        out.q[static_cast<size_t>(k)] = static_cast<uint8_t>(quadrant);
    }
    return out;
}

struct Mismatches {
    int sums = 0, bh = 0, q = 0;
    int total() const { return sums + bh + q; }
};

Mismatches compare(Rule rule, const Mode& mode, const std::vector<int32_t>& d, long n) {
    std::vector<uint8_t> bh, q, bh_active, q_active;
    std::vector<int32_t> sums;
    detail::search_phases<int32_t>(mode, d, static_cast<size_t>(n), true, bh, q, &sums);
    detail::search_phases<int32_t>(mode, d, static_cast<size_t>(n), false, bh_active, q_active, nullptr);
    Direct direct = evaluate(rule, mode, d, n);
    Mismatches m;
    for (long k = 0; k < n; ++k) {
        size_t s = static_cast<size_t>(k);
        for (unsigned b = 0; b < 16; ++b) m.sums += sums[s * 16 + b] != direct.sums[s * 16 + b];
        m.bh += bh[s] != direct.bh[s] || bh_active[s] != direct.bh[s];
        m.q += q[s] != direct.q[s] || q_active[s] != direct.q[s];
    }
    return m;
}

}  // namespace

int main() {
    Random random(3);

    // Every window and phase setting, block lengths of each remainder modulo 3
    // and blocks shorter than a window. Distances are drawn from a few values
    // so that ties and index jumps of exactly half the range occur.
    int wrong_rules_caught = 0, wrong_rule_trials = 0;
    for (unsigned window : {63u, 33u, 15u, 9u})
        for (unsigned phases : {16u, 8u, 4u})
            for (long n : {1L, 2L, 3L, 4L, 20L, 64L, 300L, 301L, 302L}) {
                Mode mode;
                mode.window = window;
                mode.phases = phases;
                std::vector<int32_t> d(static_cast<size_t>(n) * 16);
                for (auto& v : d) v = static_cast<int32_t>(random.below(4) * 40 + random.below(2) * random.below(9));
                Mismatches m = compare(Rule::per_cycle, mode, d, n);
                CHECK_EQ(m.sums, 0);
                CHECK_EQ(m.bh, 0);
                CHECK_EQ(m.q, 0);
                if (n >= 64) {
                    wrong_rule_trials += 2;
                    wrong_rules_caught += compare(Rule::per_symbol, mode, d, n).total() > 0;
                    wrong_rules_caught += compare(Rule::window_late, mode, d, n).total() > 0;
                }
            }
    CHECK_EQ(wrong_rules_caught, wrong_rule_trials);

    // Random distances over the whole range 0 to 128
    for (unsigned window : {63u, 33u, 15u, 9u}) {
        Mode mode;
        mode.window = window;
        long n = 3000 + static_cast<long>(window % 3 + random.below(3));
        std::vector<int32_t> d(static_cast<size_t>(n) * 16);
        for (auto& v : d) v = static_cast<int32_t>(random.below(129));
        CHECK_EQ(compare(Rule::per_cycle, mode, d, n).total(), 0);
    }

    // Ties go to the smallest active b; inactive phases are ignored
    for (unsigned phases : {16u, 8u, 4u}) {
        Mode mode;
        mode.phases = phases;
        mode.window = 9;
        size_t n = 20;
        std::vector<int32_t> d(n * 16, 100);
        unsigned stride = 16 / phases;
        for (size_t k = 0; k < n; ++k) {
            d[k * 16 + 1] = 0;           // inactive unless 16 phases
            d[k * 16 + 3 * stride] = 5;  // ties with the next active phase
            d[k * 16 + 4 * stride % 16] = 5;
        }
        std::vector<uint8_t> bh, q;
        detail::search_phases<int32_t>(mode, d, n, false, bh, q, nullptr);
        unsigned expected = phases == 16 ? 1u : std::min(3 * stride, 4 * stride % 16);
        for (size_t k = 0; k < n; ++k) CHECK_EQ(unsigned{bh[k]}, expected);
    }

    // Unwrap: a jump of more than half the range between cycles takes a
    // quadrant step, exactly half does not. The chosen index follows a
    // distance minimum placed by hand.
    struct Case {
        unsigned from, to;
        int step;
    };
    for (Case c : {Case{15, 0, 1}, Case{0, 15, -1}, Case{12, 3, 1}, Case{3, 12, -1}, Case{8, 0, 0}, Case{0, 8, 0},
                   Case{4, 12, 0}, Case{14, 5, 1}, Case{5, 14, -1}, Case{2, 10, 0}}) {
        Mode mode;
        mode.window = 9;
        size_t n = 40;
        std::vector<int32_t> d(n * 16, 128);
        for (size_t k = 0; k < n; ++k) d[k * 16 + (k < 20 ? c.from : c.to)] = 0;
        std::vector<uint8_t> bh, q;
        detail::search_phases<int32_t>(mode, d, n, false, bh, q, nullptr);
        CHECK_EQ(unsigned{bh[0]}, c.from);
        CHECK_EQ(unsigned{bh[n - 1]}, c.to);
        CHECK_EQ(unsigned{q[0]}, 0u);
        CHECK_EQ(unsigned{q[n - 1]}, static_cast<unsigned>(c.step) & 3u);
    }

    // A phase turning steadily by 5/64 turn every 4 cycles wraps the index 15
    // times in 48 steps, so the quadrant count goes round the circle and ends
    // at 15 mod 4
    {
        Mode mode;
        mode.window = 9;
        size_t n = 3 * 4 * 49;
        std::vector<int32_t> d(n * 16, 128);
        for (size_t k = 0; k < n; ++k) d[k * 16 + (5 * (k / 12)) % 16] = 0;
        std::vector<uint8_t> bh, q;
        detail::search_phases<int32_t>(mode, d, n, false, bh, q, nullptr);
        CHECK_EQ(unsigned{bh[n - 1]}, (5u * 48u) % 16u);
        CHECK_EQ(unsigned{q[n - 1]}, 15u % 4u);
        for (size_t k = 0; k < n; k += 3) CHECK(bh[k] == bh[k + 1] && bh[k] == bh[k + 2] && q[k] == q[k + 2]);
    }
    return check::finish("test_phase_search");
}
