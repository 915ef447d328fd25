#include "samodel/case_file.hpp"

#include <cmath>
#include <fstream>
#include <iomanip>
#include <set>
#include <sstream>

namespace samodel {

std::string pair_name(unsigned pair) {
    if (pair < 8) return "X" + std::to_string(pair);
    if (pair < 16) return "Y" + std::to_string(pair - 8);
    return "F";
}

std::optional<unsigned> parse_pair(const std::string& name) {
    if (name == "F") return frame_pair;
    if (name.size() == 2 && (name[0] == 'X' || name[0] == 'Y') && name[1] >= '0' && name[1] <= '7')
        return static_cast<unsigned>(name[1] - '0') + (name[0] == 'Y' ? 8u : 0u);
    return std::nullopt;
}

unsigned Case::symbols_in_block(unsigned block) const {
    auto it = block_lengths.find(block);
    return it == block_lengths.end() ? block_symbols : it->second;
}

double Case::frequency_in_block(unsigned block) const {
    double f = freq_offset;
    for (const auto& [from, value] : freq_offset_from_block)
        if (from <= block) f = value;
    return f;
}

namespace {

class LineReader {
public:
    LineReader(const std::string& name, unsigned line, std::vector<std::string> words)
        : name_(name), line_(line), words_(std::move(words)) {}

    [[noreturn]] void fail(const std::string& message) const {
        throw CaseError(name_ + ":" + std::to_string(line_) + ": " + message);
    }

    void expect_arguments(size_t count) const {
        if (words_.size() != count + 1)
            fail("'" + words_[0] + "' takes " + std::to_string(count) + " value" + (count == 1 ? "" : "s") +
                 ", got " + std::to_string(words_.size() - 1));
    }

    void expect_arguments(size_t low, size_t high) const {
        if (words_.size() < low + 1 || words_.size() > high + 1)
            fail("'" + words_[0] + "' takes " + std::to_string(low) + " or " + std::to_string(high) + " values, got " +
                 std::to_string(words_.size() - 1));
    }

    size_t arguments() const { return words_.size() - 1; }

    const std::string& word(size_t index) const { return words_[index]; }

    uint64_t unsigned_value(size_t index, uint64_t low, uint64_t high) const {
        const std::string& text = words_[index];
        if (text.empty() || text.find_first_not_of("0123456789") != std::string::npos)
            fail("'" + text + "' is not an unsigned integer");
        uint64_t value = 0;
        try {
            value = std::stoull(text);
        } catch (const std::exception&) {
            fail("'" + text + "' is out of range");
        }
        if (value < low || value > high)
            fail("'" + text + "' is outside " + std::to_string(low) + " to " + std::to_string(high));
        return value;
    }

    long signed_value(size_t index, long low, long high) const {
        const std::string& text = words_[index];
        size_t used = 0;
        long value = 0;
        try {
            value = std::stol(text, &used);
        } catch (const std::exception&) {
            fail("'" + text + "' is not an integer");
        }
        if (used != text.size()) fail("'" + text + "' is not an integer");
        if (value < low || value > high)
            fail("'" + text + "' is outside " + std::to_string(low) + " to " + std::to_string(high));
        return value;
    }

    double real_value(size_t index) const {
        const std::string& text = words_[index];
        size_t used = 0;
        double value = 0;
        try {
            value = std::stod(text, &used);
        } catch (const std::exception&) {
            fail("'" + text + "' is not a number");
        }
        if (used != text.size() || !std::isfinite(value)) fail("'" + text + "' is not a number");
        return value;
    }

private:
    const std::string& name_;
    unsigned line_;
    std::vector<std::string> words_;
};

}  // namespace

Case parse_case(std::istream& in, const std::string& name) {
    Case c;
    c.name = name;
    std::set<std::string> seen;
    static const std::set<std::string> single = {"seed", "blocks", "block_symbols", "gap", "training", "modulation",
                                                 "differential", "phases", "window", "esn0_db", "linewidth",
                                                 "freq_offset", "rotation", "stall"};

    // references to blocks are checked after every line is read, because
    // "blocks" may come later in the file
    struct BlockReference {
        unsigned line;
        unsigned block;
        std::string key;
    };
    std::vector<BlockReference> references;

    std::string text;
    unsigned line_number = 0;
    while (std::getline(in, text)) {
        ++line_number;
        if (auto hash = text.find('#'); hash != std::string::npos) text.erase(hash);
        std::istringstream split(text);
        std::vector<std::string> words;
        for (std::string w; split >> w;) words.push_back(w);
        if (words.empty()) continue;

        LineReader line(name, line_number, words);
        const std::string& key = words[0];
        if (single.count(key)) {
            if (!seen.insert(key).second) line.fail("'" + key + "' given twice");
        }

        if (key == "seed") {
            line.expect_arguments(1);
            c.seed = line.unsigned_value(1, 0, UINT64_MAX);
        } else if (key == "blocks") {
            line.expect_arguments(1);
            c.blocks = static_cast<unsigned>(line.unsigned_value(1, 1, 1u << 24));
        } else if (key == "block_symbols") {
            line.expect_arguments(1);
            c.block_symbols = static_cast<unsigned>(line.unsigned_value(1, 32, 65536));
            if (c.block_symbols % 2) line.fail("block_symbols must be even (two symbols per link cycle)");
        } else if (key == "gap") {
            line.expect_arguments(1);
            c.gap = static_cast<unsigned>(line.unsigned_value(1, 64, 1u << 20));
        } else if (key == "training") {
            line.expect_arguments(1);
            c.training = static_cast<unsigned>(line.unsigned_value(1, 0, 1u << 24));
        } else if (key == "modulation") {
            line.expect_arguments(1);
            if (line.word(1) == "qam16")
                c.mode.qam16 = true;
            else if (line.word(1) == "qpsk")
                c.mode.qam16 = false;
            else
                line.fail("modulation must be qam16 or qpsk, got '" + line.word(1) + "'");
        } else if (key == "differential") {
            line.expect_arguments(1);
            c.mode.differential = line.unsigned_value(1, 0, 1) == 1;
        } else if (key == "phases") {
            line.expect_arguments(1);
            c.mode.phases = static_cast<unsigned>(line.unsigned_value(1, 4, 16));
            if (c.mode.phases != 4 && c.mode.phases != 8 && c.mode.phases != 16) line.fail("phases must be 16, 8 or 4");
        } else if (key == "window") {
            line.expect_arguments(1);
            c.mode.window = static_cast<unsigned>(line.unsigned_value(1, 9, 63));
            if (c.mode.window != 9 && c.mode.window != 15 && c.mode.window != 33 && c.mode.window != 63)
                line.fail("window must be 63, 33, 15 or 9");
        } else if (key == "esn0_db") {
            line.expect_arguments(1);
            if (line.word(1) == "none")
                c.esn0_db.reset();
            else
                c.esn0_db = line.real_value(1);
        } else if (key == "linewidth") {
            line.expect_arguments(1);
            c.linewidth = line.real_value(1);
            if (c.linewidth < 0.0 || c.linewidth > 0.01) line.fail("linewidth must be 0 to 0.01");
        } else if (key == "freq_offset") {
            line.expect_arguments(1);
            c.freq_offset = line.real_value(1);
            if (std::fabs(c.freq_offset) >= 0.125) line.fail("freq_offset must be within +-0.125 turn per symbol");
        } else if (key == "freq_offset_block") {
            line.expect_arguments(2);
            unsigned block = static_cast<unsigned>(line.unsigned_value(1, 0, UINT32_MAX));
            double f = line.real_value(2);
            if (std::fabs(f) >= 0.125) line.fail("frequency offset must be within +-0.125 turn per symbol");
            if (c.freq_offset_from_block.count(block)) line.fail("freq_offset_block for block " + std::to_string(block) + " given twice");
            c.freq_offset_from_block[block] = f;
            references.push_back({line_number, block, key});
        } else if (key == "rotation") {
            line.expect_arguments(1);
            c.rotation = static_cast<int>(line.signed_value(1, -3, 3));
        } else if (key == "slip") {
            line.expect_arguments(3, 4);
            InjectedSlip slip;
            slip.block = static_cast<unsigned>(line.unsigned_value(1, 0, UINT32_MAX));
            slip.symbol = static_cast<unsigned>(line.unsigned_value(2, 0, 65535 * 2));
            slip.quarters = static_cast<int>(line.signed_value(3, -3, 3));
            if (slip.quarters == 0) line.fail("slip step must be a non-zero number of quarter turns");
            if (line.arguments() == 4) {
                if (line.word(4) == "X")
                    slip.polarization = 0;
                else if (line.word(4) == "Y")
                    slip.polarization = 1;
                else
                    line.fail("slip polarization must be X or Y, got '" + line.word(4) + "'");
            }
            c.slips.push_back(slip);
            references.push_back({line_number, slip.block, key});
        } else if (key == "lost_clock") {
            line.expect_arguments(4);
            LostClock lost;
            if (line.word(1) == "l")
                lost.side = Side::left;
            else if (line.word(1) == "r")
                lost.side = Side::right;
            else
                line.fail("lost_clock side must be l or r, got '" + line.word(1) + "'");
            lost.block = static_cast<unsigned>(line.unsigned_value(2, 0, UINT32_MAX));
            lost.cycle = static_cast<unsigned>(line.unsigned_value(3, 0, 1u << 20));
            lost.cycles = static_cast<unsigned>(line.unsigned_value(4, 1, 1u << 24));
            c.lost_clocks.push_back(lost);
            references.push_back({line_number, lost.block, key});
        } else if (key == "crc_error") {
            line.expect_arguments(1);
            unsigned block = static_cast<unsigned>(line.unsigned_value(1, 0, UINT32_MAX));
            c.crc_errors.push_back(block);
            references.push_back({line_number, block, key});
        } else if (key == "missing_sob") {
            line.expect_arguments(2);
            auto pair = parse_pair(line.word(1));
            if (!pair) line.fail("unknown pair '" + line.word(1) + "' (X0 to X7, Y0 to Y7 or F)");
            unsigned block = static_cast<unsigned>(line.unsigned_value(2, 0, UINT32_MAX));
            c.missing_starts.push_back({*pair, block});
            references.push_back({line_number, block, key});
        } else if (key == "block_length") {
            line.expect_arguments(2);
            unsigned block = static_cast<unsigned>(line.unsigned_value(1, 0, UINT32_MAX));
            unsigned symbols = static_cast<unsigned>(line.unsigned_value(2, 2, 131072));
            if (symbols % 2) line.fail("block length must be even (two symbols per link cycle)");
            if (c.block_lengths.count(block)) line.fail("block_length for block " + std::to_string(block) + " given twice");
            c.block_lengths[block] = symbols;
            references.push_back({line_number, block, key});
        } else if (key == "reset") {
            line.expect_arguments(3, 4);
            DomainReset reset;
            const std::string& domain = line.word(1);
            if (domain == "link_l")
                reset.domain = Domain::link_l;
            else if (domain == "link_r")
                reset.domain = Domain::link_r;
            else if (domain == "core")
                reset.domain = Domain::core;
            else if (domain == "mem")
                reset.domain = Domain::mem;
            else
                line.fail("reset domain must be link_l, link_r, core or mem, got '" + domain + "'");
            reset.block = static_cast<unsigned>(line.unsigned_value(2, 0, UINT32_MAX));
            reset.cycle = static_cast<unsigned>(line.unsigned_value(3, 0, 1u << 20));
            if (line.arguments() == 4) reset.cycles = static_cast<unsigned>(line.unsigned_value(4, 1, 1u << 24));
            c.resets.push_back(reset);
            references.push_back({line_number, reset.block, key});
        } else if (key == "skew") {
            line.expect_arguments(2);
            auto pair = parse_pair(line.word(1));
            if (!pair) line.fail("unknown pair '" + line.word(1) + "' (X0 to X7, Y0 to Y7 or F)");
            c.skew_ps[*pair] = static_cast<unsigned>(line.unsigned_value(2, 0, 2000));
        } else if (key == "ppm") {
            line.expect_arguments(2);
            double ppm = line.real_value(2);
            if (std::fabs(ppm) > 1000.0) line.fail("ppm must be within +-1000");
            if (line.word(1) == "link")
                c.ppm_link = ppm;
            else if (line.word(1) == "osc")
                c.ppm_osc = ppm;
            else
                line.fail("ppm clock must be link or osc, got '" + line.word(1) + "'");
        } else if (key == "stall") {
            line.expect_arguments(1);
            c.stall = line.real_value(1);
            if (c.stall < 0.0 || c.stall >= 1.0) line.fail("stall must be at least 0 and below 1");
        } else {
            line.fail("unknown key '" + key + "'");
        }
    }

    for (const auto& ref : references) {
        auto fail = [&](const std::string& message) {
            throw CaseError(name + ":" + std::to_string(ref.line) + ": " + message);
        };
        if (ref.block >= c.blocks)
            fail(ref.key + " refers to block " + std::to_string(ref.block) + " of " + std::to_string(c.blocks));
    }
    for (const auto& slip : c.slips)
        if (slip.symbol >= c.symbols_in_block(slip.block))
            throw CaseError(name + ": slip at symbol " + std::to_string(slip.symbol) + " lies outside block " +
                            std::to_string(slip.block));
    for (const auto& reset : c.resets)
        if (reset.cycle >= c.symbols_in_block(reset.block) / 2 + c.gap)
            throw CaseError(name + ": reset at cycle " + std::to_string(reset.cycle) + " lies beyond block " +
                            std::to_string(reset.block) + " and its gap");
    for (const auto& lost : c.lost_clocks)
        if (lost.cycle >= c.symbols_in_block(lost.block) / 2 + c.gap)
            throw CaseError(name + ": lost_clock at cycle " + std::to_string(lost.cycle) + " lies beyond block " +
                            std::to_string(lost.block) + " and its gap");
    return c;
}

Case load_case(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw CaseError(path + ": cannot open");
    return parse_case(in, path);
}

std::string format_case(const Case& c) {
    std::ostringstream out;
    out << std::setprecision(17);
    out << "seed " << c.seed << "\n";
    out << "blocks " << c.blocks << "\n";
    out << "block_symbols " << c.block_symbols << "\n";
    out << "gap " << c.gap << "\n";
    out << "training " << c.training << "\n";
    out << "modulation " << (c.mode.qam16 ? "qam16" : "qpsk") << "\n";
    out << "differential " << (c.mode.differential ? 1 : 0) << "\n";
    out << "phases " << c.mode.phases << "\n";
    out << "window " << c.mode.window << "\n";
    if (c.esn0_db)
        out << "esn0_db " << *c.esn0_db << "\n";
    else
        out << "esn0_db none\n";
    out << "linewidth " << c.linewidth << "\n";
    out << "freq_offset " << c.freq_offset << "\n";
    for (const auto& [block, f] : c.freq_offset_from_block) out << "freq_offset_block " << block << " " << f << "\n";
    out << "rotation " << c.rotation << "\n";
    for (const auto& s : c.slips) {
        out << "slip " << s.block << " " << s.symbol << " " << s.quarters;
        if (s.polarization) out << (*s.polarization == 0 ? " X" : " Y");
        out << "\n";
    }
    for (const auto& l : c.lost_clocks)
        out << "lost_clock " << (l.side == Side::left ? "l" : "r") << " " << l.block << " " << l.cycle << " " << l.cycles << "\n";
    for (unsigned b : c.crc_errors) out << "crc_error " << b << "\n";
    for (const auto& m : c.missing_starts) out << "missing_sob " << pair_name(m.pair) << " " << m.block << "\n";
    for (const auto& [block, n] : c.block_lengths) out << "block_length " << block << " " << n << "\n";
    static const char* domains[] = {"link_l", "link_r", "core", "mem"};
    for (const auto& r : c.resets) {
        out << "reset " << domains[static_cast<int>(r.domain)] << " " << r.block << " " << r.cycle;
        if (r.cycles != reset_default_cycles) out << " " << r.cycles;
        out << "\n";
    }
    for (unsigned p = 0; p < pair_count; ++p)
        if (c.skew_ps[p]) out << "skew " << pair_name(p) << " " << c.skew_ps[p] << "\n";
    if (c.ppm_link != 0.0) out << "ppm link " << c.ppm_link << "\n";
    if (c.ppm_osc != 0.0) out << "ppm osc " << c.ppm_osc << "\n";
    if (c.stall != 0.0) out << "stall " << c.stall << "\n";
    return out.str();
}

}  // namespace samodel
