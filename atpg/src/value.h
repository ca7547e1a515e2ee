// Three-valued words of 64 machines
#pragma once
#include <cstdint>

// A bit set in one is a 1, a bit set in zero is a 0, and neither is X.
struct Value {
    uint64_t one = 0, zero = 0;
    bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Value &other) const { return !(*this == other); }
};

constexpr uint64_t kAll = ~0ULL;
inline Value value_x() { return Value{0, 0}; }
inline Value value_of(int bit) { return bit ? Value{kAll, 0} : Value{0, kAll}; }
inline uint64_t known(const Value &v) { return v.one | v.zero; }

// Slots where the faulty value is known and differs from a known good value
inline uint64_t differ(const Value &good, const Value &faulty) { return (good.one & faulty.zero) | (good.zero & faulty.one); }
// Slots where the good value is known and the faulty one is X
inline uint64_t possible(const Value &good, const Value &faulty) { return known(good) & ~known(faulty); }
