// Any inputs
