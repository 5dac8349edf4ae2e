// No assumption on the list search
