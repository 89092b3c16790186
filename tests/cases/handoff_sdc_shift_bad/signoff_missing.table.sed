/\tSS\t/d
