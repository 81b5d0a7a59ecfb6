s/exponent_at\[k - 16\]/exponent_at[k - 15]/
