{"finish__flow__errors__count": 0, "finish__timing__setup__ws": -57.8, "finish__timing__setup__tns": -912.4, "finish__timing__hold__ws": 7.96109, "finish__timing__hold__tns": 0}
