// Evaluation of one primitive node
#pragma once
#include "circuit.h"
#include "value.h"

// get(k) gives the value of fanin k
template <class Get> inline Value eval_with(Op op, int count, Get get)
{
    Value result;
    switch (op) {
    case OpBuf:
        return get(0);
    case OpNot: {
        const Value &v = get(0);
        return Value{v.zero, v.one};
    }
    case OpAnd:
    case OpNand:
        result = Value{kAll, 0};
        for (int i = 0; i < count; i++) {
            const Value &v = get(i);
            result.one &= v.one;
            result.zero |= v.zero;
        }
        return op == OpNand ? Value{result.zero, result.one} : result;
    case OpOr:
    case OpNor:
        result = Value{0, kAll};
        for (int i = 0; i < count; i++) {
            const Value &v = get(i);
            result.one |= v.one;
            result.zero &= v.zero;
        }
        return op == OpNor ? Value{result.zero, result.one} : result;
    case OpXor:
    case OpXnor:
        result = get(0);
        for (int i = 1; i < count; i++) {
            const Value &v = get(i);
            result = Value{(result.one & v.zero) | (result.zero & v.one), (result.one & v.one) | (result.zero & v.zero)};
        }
        return op == OpXnor ? Value{result.zero, result.one} : result;
    case OpMux: {
        const Value &s = get(0), &a = get(1), &b = get(2);
        return Value{(s.zero & a.one) | (s.one & b.one) | (a.one & b.one),
                     (s.zero & a.zero) | (s.one & b.zero) | (a.zero & b.zero)};
    }
    case OpConst0:
        return Value{0, kAll};
    case OpConst1:
        return Value{kAll, 0};
    default:
        return Value{0, 0};
    }
}

inline Value eval_node(Op op, const int *in, int count, const Value *values)
{
    return eval_with(op, count, [&](int k) -> const Value & { return values[in[k]]; });
}
