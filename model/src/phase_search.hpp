// Window sums, minimum search and unwrap, common to both receivers
#pragma once

#include <cstdint>
#include <vector>

#include "samodel/receiver.hpp"

namespace samodel::detail {

// Window of M = 2h + 1 core cycles for N = 3M symbols (63, 33, 15, 9)
inline long half_window_cycles(unsigned window) { return (static_cast<long>(window) / 3 - 1) / 2; }

// Active phase with the smallest sum, the smallest b on a tie
template <typename Metric>
unsigned smallest_sum(const std::vector<Metric>& sum, unsigned stride) {
    unsigned best = 0;
    for (unsigned b = stride; b < 16; b += stride)
        if (sum[b] < sum[best]) best = b;
    return best;
}

// Quarter-turn step of the unwrap for an index moving from earlier to latest
inline int quarter_step(unsigned latest, unsigned earlier) {
    int delta = static_cast<int>(latest) - static_cast<int>(earlier);
    return delta > 8 ? -1 : delta < -8 ? 1 : 0;
}

// One chosen phase per core cycle. Cycle c holds symbols 3c to 3c + 2. The
// window of cycle c is cycles c - h to c + h inside the block, with a running
// sum per phase over the cycle sums.
// distances: n x 16 values, index k * 16 + b, only active b need be set.
// Fills bh[k] and q[k] for every symbol with its cycle's values. When
// window_out is given it receives, for every symbol, its cycle's window sums of
// every b that was set (all 16 if all_phases).
template <typename Metric>
void search_phases(const Mode& mode, const std::vector<Metric>& distances, size_t n, bool all_phases,
                   std::vector<uint8_t>& bh, std::vector<uint8_t>& q, std::vector<Metric>* window_out) {
    unsigned stride = 16 / mode.phases;
    unsigned b_step = all_phases ? 1 : stride;
    long half = half_window_cycles(mode.window);
    long cycles = static_cast<long>((n + 2) / 3);

    bh.assign(n, 0);
    q.assign(n, 0);
    if (window_out) window_out->assign(n * 16, Metric{});

    std::vector<Metric> cycle_sum(static_cast<size_t>(cycles) * 16, Metric{});
    for (size_t k = 0; k < n; ++k)
        for (unsigned b = 0; b < 16; b += b_step) cycle_sum[(k / 3) * 16 + b] += distances[k * 16 + b];

    std::vector<Metric> sum(16, Metric{});
    for (unsigned b = 0; b < 16; b += b_step)
        for (long j = 0; j <= half && j < cycles; ++j) sum[b] += cycle_sum[j * 16 + b];

    unsigned previous = 0, quadrant = 0;
    for (long c = 0; c < cycles; ++c) {
        if (c > 0) {
            long enter = c + half;
            long leave = c - half - 1;
            for (unsigned b = 0; b < 16; b += b_step) {
                if (enter < cycles) sum[b] += cycle_sum[enter * 16 + b];
                if (leave >= 0) sum[b] -= cycle_sum[leave * 16 + b];
            }
        }

        unsigned best = smallest_sum(sum, stride);
        if (c > 0) quadrant = (quadrant + quarter_step(best, previous)) & 3u;
        previous = best;

        size_t first = 3 * static_cast<size_t>(c);
        for (size_t k = first; k < n && k < first + 3; ++k) {
            bh[k] = static_cast<uint8_t>(best);
            q[k] = static_cast<uint8_t>(quadrant);
            if (window_out)
                for (unsigned b = 0; b < 16; ++b) (*window_out)[k * 16 + b] = sum[b];
        }
    }
}

// The search before the per-cycle rule, kept for the float reference: one
// phase per symbol, the window of N symbols k - N/2 to k + N/2 - 1 inside
// the block, one unwrap step per symbol
template <typename Metric>
void search_phases_per_symbol(const Mode& mode, unsigned window, const std::vector<Metric>& distances, size_t n,
                              std::vector<uint8_t>& bh, std::vector<uint8_t>& q) {
    unsigned stride = 16 / mode.phases;
    long half = static_cast<long>(window / 2);

    bh.assign(n, 0);
    q.assign(n, 0);

    std::vector<Metric> sum(16, Metric{});
    for (unsigned b = 0; b < 16; b += stride)
        for (long j = 0; j < half && j < static_cast<long>(n); ++j) sum[b] += distances[j * 16 + b];

    for (size_t k = 0; k < n; ++k) {
        long kk = static_cast<long>(k);
        if (k > 0) {
            long enter = kk + half - 1;
            long leave = kk - half - 1;
            for (unsigned b = 0; b < 16; b += stride) {
                if (enter < static_cast<long>(n)) sum[b] += distances[enter * 16 + b];
                if (leave >= 0) sum[b] -= distances[leave * 16 + b];
            }
        }
        bh[k] = static_cast<uint8_t>(smallest_sum(sum, stride));
        if (k > 0) q[k] = static_cast<uint8_t>((q[k - 1] + quarter_step(bh[k], bh[k - 1])) & 3);
    }
}

// Quadrant m of a decided point with non-zero levels, counter-clockwise from
// positive I and Q
inline unsigned point_quadrant(int level_i, int level_q) {
    if (level_i > 0) return level_q > 0 ? 0u : 3u;
    return level_q > 0 ? 1u : 2u;
}

// In-quadrant bits of a 16-QAM decision: turn back by m quarter turns
inline void inner_bits(int level_i, int level_q, unsigned m, int8_t& t2, int8_t& t3) {
    int i = level_i, q = level_q;
    switch (m) {
        case 1: i = level_q; q = -level_i; break;
        case 2: i = -level_i; q = -level_q; break;
        case 3: i = -level_q; q = level_i; break;
        default: break;
    }
    t2 = i == 96 ? 1 : 0;
    t3 = q == 96 ? 1 : 0;
}

}  // namespace samodel::detail
