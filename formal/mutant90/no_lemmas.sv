// No lemmas
